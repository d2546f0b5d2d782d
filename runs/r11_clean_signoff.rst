R11: make signoff from a clean checkout, SIGNOFF PASS
====================================================

A fresh clone of commit dd2d183 ran ``make signoff SIGNOFF_FLAGS=--record``
from synthesis onwards: the flow to GDS, LEF and Liberty at SS and FF, the
full sign-off run, which wrote runs/signoff.csv, and the project's own checks.
The flow took about 7 minutes and the sign-off run 64 minutes, most of it in
the RTL-to-netlist comparison.

The commit holds the two fixes that R10 tried: the scan_en and test_mode nets
are repaired with their case analysis lifted, and the M8/M9 mesh has a 10 um
pitch, fed under 16 um bump pads. Its layout is the same as that of R10's
trial B, and every figure that both runs have is equal.

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.4169 % (at most 3), 9.92 mV at u_path0.u_store.u_rb_fifo.u_ram.u_macro (233.356, 144.912)
         drop/VSS: 0.89386 % (at most 3), 6.26 mV at u_path1.u_store.u_rb_fifo.u_ram.u_macro (233.356, 16.248)
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS lyndhurst_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - R11
   * - Setup slack, worst scene (ps)
     - +67.1
     - +86.0
   * - Hold slack, worst scene (ps)
     - +8.1
     - +2.3 (FF)
   * - Drop, VDD / VSS (%)
     - 4.54 / 4.61
     - 1.42 / 0.89
   * - Pins over the slew limit
     - 18
     - 0
   * - Standard cell area (um2)
     - 15,005
     - 15,062
   * - Utilization, routed (%)
     - 59.5
     - 59.7
   * - Power of the workload (mW)
     - 52.0
     - 52.1
   * - Worst skew at crossing pairs, SS (ps)
     - 37.7
     - 47.8

The own checks all passed: utilization, SLVT share (0%), the trace and shift
of all 30 chains, the four-state reset, clock insertion and skew at both
corners, the crossing report, the bump points against the grid and the feed
points. Sign-off notes that the DRC deck ran on 82 of the die's 408 windows
and that 1,548 of the 56,903 compare points of the RTL check rest on 20,000
random cycles. Hold at FF is the thinnest margin, on flip-flop to macro data
inputs.
