R13: hold at FF and the order of the routing repairs
====================================================

R12 passed sign-off with a hold slack of +2.3 ps at FF, down from +8.1 ps in
R9. The layout of commit d50a65a (R12's flow inputs) was built again from a
clean build folder and its routed database was read at FF in both modes, one
corner loaded as sign-off loads it. Then one trial layout took the fix, and
both were given the sign-off timing checks with ``signoff run --only`` and an
output folder each.

Worst hold paths
----------------

The 40 worst hold endpoints at FF were read in each mode. In both modes the
worst are the data inputs of path 1's capture macro
``u_path1.u_store.u_capture_ram0``: 14 of the 40 in the functional mode, all
three-stage paths (an SDFHx1 register, an OA332 or OA222 gate and an LVT
NAND2 that drives two macros' pins) with no hold buffer on them. The rest are
scan paths from a QN pin to the next register's SI pin, at 9 to 11 ps, and
the ``cfg_*`` inputs at 9 to 11 ps. The worst path, as sign-off times it in
shift mode:

::

   Startpoint: u_path1.u_store.u_capture.half[28]$_DFFE_PP_
   Endpoint: u_path1.u_store.u_capture_ram0.u_macro
      register clock pin      180.6 ps
      macro clock pin         224.1 ps   (after u_macro_clk_clock_buffer)
      library hold time        50.0 ps
                               0.0023   slack (MET)

The macro is clocked 44 ps after the registers that feed it and asks for
50 ps of hold, so these pins need about 95 ps of data delay at FF, and their
three gates give about that.

Cause
-----

The routing stage's log shows where the margin went. Its hold repair, with a
margin of 10 ps, ended at +10.07 ps on the global-route estimates. The
test-control repair that followed resized 121 cells and added 34 buffers for
slew, and with the incremental global route the flow's own hold fell to
+5.1 ps. Extraction then took the rest. The same endpoints, timed at FF on
the global routes of ``groute.odb`` and then on the extracted SPEF, lost up to
6.7 ps at the macro pins (median 0.7 ps over the 96 endpoints under 40 ps):

::

   endpoint                                              estimate  extracted
   u_path1.u_store.u_capture_ram0.u_macro/wd_in[28]         6.97      1.48
   u_path1.u_store.u_capture_ram0.u_macro/wd_in[35]         7.28      1.68
   u_path1.u_store.u_capture_ram0.u_macro/wd_in[38]         8.73      2.02
   u_path1.u_store.u_capture_ram0.u_macro/wd_in[33]        11.59      5.83

The hold buffers in front of the macro pin columns were not the cause (the
worst paths have none), and neither was the scan_en buffering as such, only
the order in which it was repaired.

Fix
---

The routing stage now runs the test-control repair before the setup repair,
and repairs hold last, before detailed placement and the incremental global
route. Its hold margin is 13 ps: the 6.7 ps lost from the estimate to
extraction, and 6 ps for the hold that timing in the modem top takes from a
block's inner paths. The clock-tree stage keeps its margin of 10 ps. The
specification derives the margin in its section Clocks.

Results
-------

::

   R13 trial, signoff run --only slack,electrical,clocks,sdc,constrained,exceptions
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   figures: period_ns=0.94118 setup_slack_ns=0.086104 hold_slack_ns=0.010074
   R13 trial, signoff run --only routing,ir,drc,placement,grid
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   figures: die_area_um2=38638 core_area_um2=36925 cell_area_um2=15190 wire_length_um=5.416e+05

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (R12's inputs)
     - After (R13 trial)
   * - Hold slack, FF, functional and shift (ps)
     - +2.3 / +2.3
     - +10.1 / +10.1
   * - Hold slack, SS, functional and shift (ps)
     - +32.8 / +26.9
     - +31.9 / +25.6
   * - Setup slack, worst scene (ps)
     - +86.0
     - +86.1
   * - Hold at the end of the routing stage's repair, flow estimate (ps)
     - +5.1
     - +13.0
   * - Hold on the flow's own extraction, both corners loaded (ps)
     - +1.5
     - +8.6
   * - Hold buffers added by the routing stage
     - 1,478
     - 2,982
   * - Standard cell area, sign-off (um2)
     - 15,062 (R12)
     - 15,190
   * - Drop, VDD / VSS (%)
     - 1.42 / 0.89
     - 1.42 / 0.89

The change was kept: hold improved by 7.8 ps while setup, slew, routing and
drop still pass. Of the 13 ps that the repair aimed at, detailed routing and
extraction took 2.9 ps at FF. The worst hold endpoint at FF is now a scan
input, that of a register of path 1's Farrow stage whose chain comes from the
window table (+10.1 ps), and no capture macro input has less than +10.7 ps. The trial ran only the checks listed;
the full sign-off of this layout is the release run R15.
