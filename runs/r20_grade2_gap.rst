R20: release 1.2's layout at speed grade 2
==========================================

R20 times release 1.2's routed layout (R19, commit 539708f) with grade 2's
constraints, before anything was changed for release 1.3, so that the work
starts from the sign-off timer's own gap and not from the rough bounds of
the plan. Nothing in the layout, the RTL or the flow was changed for it.

Runs
----

The sign-off timer ran on R19's build with the grade 2 configuration and
the grade 2 constraints of commit 5620cff:

::

   signoff run signoff/lyndhurst_dfe_grade2.toml --only slack --out OUT
   FAIL  slack        35 of 36 items passed, 819 s
           fail setup/func/SS: -0.097879 ns (at least 0), u_path0.u_front.u_halfband1.inner_sum[0][0]$_SDFF_PP0_/QN
           to u_path0.u_front.u_halfband1.rounded[0][15]$_SDFF_PP0_/D; 87 of 37277 endpoints miss, by 2.756 ns in all
   figures: period_ns=0.8138 setup_slack_ns=-0.097879 hold_slack_ns=0.006417

``scripts/path_groups.py`` then took the sign-off run's own extraction and
timed every path group in both modes at SS and FF, one session each
(``--grade 2``, and ``--grade 1`` for the last column below). Its worst setup
and hold of each session agree with the sign-off reports to 0.01 ps, with the
same endpoint counts, and its grade 1 figures are R19's (+95.8 ps at SS). The
script fails on a missing or foreign SPEF, on a session that writes no table
or a cut or corrupt one, and on a loaded net without parasitics, each of
which was tried once.

The same RTL ran the locked testbench at grade 2 (``signoff run
signoff/lyndhurst_dfe_grade2.toml --only bench``, every run with
``+period_ns=0.813802``): 16 of 16 items pass, with an output interval of 16
clk_h cycles and no ADC sample lost.

Gap
---

Four groups miss setup, all in the functional mode at SS. Every other group,
FF, scan shift, hold and every clock-gating check pass. Depth counts the
combinational cells of the worst path, and the Vt column counts its cells as
RVT, LVT and SLVT. Wire is the interconnect share of its data path delay.

.. list-table::
   :header-rows: 1

   * - Group (func, SS)
     - Endpoints
     - Setup, grade 2 (ps)
     - Bound in the plan (ps)
     - Depth
     - Vt
     - Wire
     - Setup, grade 1 (ps)
   * - clk_adc to clk_adc
     - 1,137
     - -31.5
     - -35
     - 23
     - 0/24/0
     - 0.2%
     - +95.8
   * - clk_h to clk_h
     - 6,629
     - -97.9
     - -108
     - 35
     - 16/20/0
     - 0.2%
     - +156.9
   * - clk_q to clk_h
     - 2,804
     - -58.5
     - -66
     - 40
     - 9/32/0
     - 0.7%
     - +196.2
   * - clk_q to clk_q
     - 23,460
     - -53.2
     - -72
     - 65
     - 38/28/0
     - 0.6%
     - +456.3
   * - all groups, func FF
     - 
     - +220.2 (hold +6.4)
     - 
     - 
     - 
     - 
     - +347.5
   * - all groups, shift SS
     - 
     - +1,601.2 (hold +36.1)
     - 
     - 
     - 
     - 
     - +1,601.2

Each worst path is the one of grade 1, short by the shrink of its
relationship (127.4 ps for a clk_adc period, 254.7 ps for a clk_h period).
The cause is logic depth on release 1.2's sizing: the data path fills 95 to
101% of the time between the edges and the wire takes under 1% of it. The
clk_adc path (``u_path1.u_front.u_mixer``) is already all LVT. Clock skew adds
to two groups: 45 ps between the clk_q launch and the clk_h capture trees,
which share little, and 40 ps within clk_q, where the 110 ps uncertainty is
also twice the gap.

Clock-gating checks
-------------------

The enables of the clk_adc path gates pass at grade 2 with room:
``u_gate_adc_p0`` +186.5 ps and ``u_gate_adc_p1`` +185.7 ps of setup at SS
(hold +344.3 and +338.5 ps), and +471.6 and +470.4 ps of setup at FF. Their
worst path starts at ``u_clock_gen.divider_reset`` on clk_adc, at x = 94 to
100 um in the middle of the die, and not at a clk_q register near the east
edge. The clk_q run bit ``u_control.run_adc[1]`` reaches the gate with +294.5
ps at SS. The gates stand at x = 5 to 7 um beside the clock head. The worst
gating check of all is ``u_gate_h`` at +127.3 ps, from the reset
synchronizer. No enable needs to be registered near the clock head.

Conclusion
----------

The four groups are within the plan's bounds and are set by logic depth at
release 1.2's sizing, which its flow stopped repairing at zero slack. The
first lever, sizing and buffering in the repair stages at grade 2's clocks,
is tried first; the flow at grade 2 is recorded in R21.
