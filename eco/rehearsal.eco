# Rehearsal of the metal-only change
# Logically neutral: an inverter pair on one net of each path, and one spare flip-flop clocked by a clk_q
# leaf and stitched into scan chain 17, with its D input tied and its output on the chain alone.

use spare_g0605_inv0
use spare_g0605_inv1
use spare_r08_inv0
use spare_r08_inv1
use spare_g0605_dff0

# Path 0: capture RAM 1 read data bit 1 into its AO32
net eco_rehearsal_p0_inverted
net eco_rehearsal_p0_restored
connect spare_g0605_inv0 A _018392_
connect spare_g0605_inv0 Y eco_rehearsal_p0_inverted
connect spare_g0605_inv1 A eco_rehearsal_p0_inverted
connect spare_g0605_inv1 Y eco_rehearsal_p0_restored
connect _082183_ B2 eco_rehearsal_p0_restored

# Path 1: coefficient RAM read data bit 44 into its AO32 and the coefficient hold register
net eco_rehearsal_p1_inverted
net eco_rehearsal_p1_restored
connect spare_r08_inv0 A _018947_
connect spare_r08_inv0 Y eco_rehearsal_p1_inverted
connect spare_r08_inv1 A eco_rehearsal_p1_inverted
connect spare_r08_inv1 Y eco_rehearsal_p1_restored
connect _088312_ A1 eco_rehearsal_p1_restored
connect u_path1.u_filter.u_fir.coef_hold\[44\]$_DFF_P_ D eco_rehearsal_p1_restored

# Trial flop on the spacing gate's clk_q leaf, between spacing[11] and spacing[13] of chain 17
# Both neighbours sit on that leaf; the flop takes scan enable from net342, as spacing[11] does.
net eco_rehearsal_scan
connect spare_g0605_dff0 CLK clk_leaf5386
connect spare_g0605_dff0 SE net342
connect spare_g0605_dff0 SI _013547_
connect spare_g0605_dff0 QN eco_rehearsal_scan
connect u_path0.u_store.u_capture.spacing\[13\]$_DFF_P_ SI eco_rehearsal_scan
chain 17 after u_path0.u_store.u_capture.spacing\[11\]$_DFF_P_ spare_g0605_dff0
