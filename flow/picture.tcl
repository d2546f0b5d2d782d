# Layout picture
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Draw at 0.05 um a pixel unless the caller asks for a smaller picture
set resolution 0.05
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
# Leave out the M8 and M9 mesh, which covers the whole die
save_image -resolution $resolution -display_option {Layers/M8 false} -display_option {Layers/V8 false} \
    -display_option {Layers/M9 false} $::env(IMAGE)
