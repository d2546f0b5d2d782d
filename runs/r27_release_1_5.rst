R27 to R30: release 1.5, a new layout of the mended RTL
========================================================

Release 1.5 mends ten defects that a testbench written from the interface
document, the specification and the integration guide found at the block's
ports in release 1.4's RTL. All of them go into one new layout, built at
speed grade 2 in release 1.2's die and pins with release 1.4's spare
clusters, and signed off at both grades. R27 was the first sign-off, R28
the pair of ``--record`` runs in the working build, R29 a pair of
``--release`` runs from a fresh clone at 1c9b897 that failed one planted
fault, and R30 the pair of ``--release`` runs from a fresh clone at 2b87958.

Defects and mends
-----------------

Each defect has a run of the top-level bench that failed on release 1.4's
RTL and passes now (verification document, Runs beyond the sign-off's
twelve). ``make bench`` runs them with the sign-off's twelve runs, each at
one and two FIR multipliers per rail.

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
     - Runs
   * - capture at two multipliers
     - the RF window check took 8 clk_q cycles a sample and restarted on each sample, and the packet close waited for it
     - the check tests ``FIR_MULTIPLIERS`` windows a cycle, and a packet boundary takes 4 clk_q cycles
     - capture_rate, capture_limit; fractional at two multipliers
   * - FLUSH once per output
     - the four-entry timestamp queue had no full check
     - an entry is freed when its packet's first sample is taken, and the two-multiplier build has 8 entries
     - flush_burst
   * - disable and enable back to back
     - the old run's packet start stayed in the queue for the new run
     - the writer ends the old run, closes its packet and clears the queue before it starts the new one
     - enable_toggle
   * - retunes 128 to 300 samples apart
     - a retune was staged only after the previous one's coefficient switch, and skipped when late
     - retunes are staged 32 to 159 samples before their start, and a switch still waiting 32 samples after its start goes to the next output
     - retune_spacing
   * - retunes between two outputs
     - an overdue switch hid the staged one from the Farrow
     - the Farrow sees both and takes the later one that is due, with one packet split
     - retune_sparse
   * - late RF requests
     - staging waited for the RF request to enter its FIFO
     - staging no longer looks at the request
     - retune_stall
   * - RF requests left in the table
     - only requests in the FIFO were marked at a flush, and a request for an ended window was still sent
     - every due request not accepted is resent with RF_RESENT or reported RF_LOST, also without a reset
     - rf_stall, rf_resend
   * - configuration packets at bb_rst_n
     - the flush answer cleared the FIFO in the cycle in which the control popped a header
     - the answer also waits in a pop cycle
     - cfg_reset
   * - adc_rst_n at a header take
     - the readback FIFO's flush answer came in the cycle of the transmitter's first take
     - the answer also waits in that cycle
     - adc_reset_race
   * - the transmitter's early choice
     - the next packet was chosen three beats early and held its FIFO's flush
     - a packet is chosen only after the last beat of the previous one is accepted, and none while the clk_bb copy of ``adc_rst_n`` is asserted
     - reset_order
   * - port levels in reset
     - the ports learned of the resets only through the synchronizers
     - the pins close ``cfg_tready`` and ``out_tvalid`` through gates, and the ready and valid flops stay low until the logic behind them is out of reset
     - reset_levels, and every run's level checks with no grace

Synthesis gives 18,220 registers against 18,198 in release 1.4 (the clk_bb
copy of ``adc_rst_n``, the capture unit's fraction register and the
Farrow's two flops in, the window table's search registers out) and 71,970
cells against 72,650.

Runs
----

R27 signed off a first layout at 8f02307, before the mend of retunes that
fall between two outputs. It failed only in the bench and the checks that
rerun it (coverage, mutants, gate-level runs), at both grades::

   fail run/test=bb_reset: BENCH FAIL: bb_rst_n low for 1 cycles with out_tvalid 1 and cfg_tready 1
   fail run/test=restart: BENCH FAIL: adc_rst_n low for 1 clk_bb cycles with cfg_tready high

With the level checks' grace removed, the bb_reset and restart runs asserted
their reset pin on a rising clk_bb edge, in the very step in which the
monitor samples the ports, and Verilator evaluated the monitor before the
gates. The runs now assert on a falling edge (9f36c15). Its timing, DRC,
drop, crossings and equivalence passed, and the first flow run of the new
netlist had stopped in the timing ECO, which tried to swap back a port
buffer that the clock tree stage holds dont_touch (8f02307 leaves those
out).

R28, on the layout that commit 155c8a7 builds (the release commit 2b87958
builds it byte for byte), ran ``signoff run CONFIG -j 4 --record``
for both grades side by side in the working build::

   SIGNOFF PASS lyndhurst_dfe_grade2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lyndhurst_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make own-checks`` and ``make handoff`` passed on the same layout: the
constraints check 36 of 36 at 0.000 ps and the views check 72 arcs at most
0.36 ps apart. The views check first failed, because the worst path to
``out_tvalid`` now starts at ``bb_rst_n``; it takes register paths alone now.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (R25)
     - Release 1.5 (R28)
   * - Setup at SS, grade 2
     - +20.3 ps
     - +24.1 ps (``u_path1.u_front.u_nco.cosine[3]`` to the mixer)
   * - Setup at SS, grade 1
     - +147.6 ps
     - +151.5 ps
   * - Hold at FF
     - +8.0 ps
     - +7.9 ps (``scan_in[5]`` to a halfband 2 tap, shift mode)
   * - Power, grade 2 and grade 1
     - 50.79 and 47.56 mW
     - 50.93 and 47.69 mW
   * - Standard cell area
     - 14,145 um2
     - 14,058 um2
   * - Synthesized cells
     - 72,650
     - 71,970
   * - Wire length
     - \-
     - 488,823 um
   * - Drop, grade 2, VDD and VSS
     - 1.39% and 1.63%
     - 1.39% and 1.62%
   * - Skew at crossing register pairs, SS
     - 26.9 ps
     - 44.6 ps (clk_h to clk_q)
   * - Line and branch coverage
     - 98.9% and 97.7%
     - 98.9% and 97.9%
   * - Mutants, default draw
     - 30 of 30, 16 of 20
     - 29 of 30, 16 of 20

The survivors of R28's default draw are 5, 93, 96, 101 and 107, on the new
line numbers of release 1.2's survivors, and R29 drew the same. Each was
built by hand in a copy of the RTL and run against every run of ``make
bench`` at both builds, and run in sign-off's own mutated netlist (R29's)
against the runs of tb/runs; no run fails on any. tb/pending gives the
reason of each. The hand-built form of 107 first inverted only the read of
``sequence_switch`` into the FIR's pipeline, which the ``coefficients`` run
missed because it never loaded the old set after the switch. The run now
reloads it six times after the switch and fails on that form at both builds
(c83335e). Sign-off's mutant 107 inverts the register's own hold as well, so
the register toggles on each of the 16 sequencer steps and is read at the
last; it is equivalent with one multiplier, as release 1.2's mutant 108 was,
and it survives R29 too. The release runs R29 were first started at dd4875f,
the commit that recorded R28's figures, and stopped for the extended run,
then run from a new clone at 1c9b897. The draws of seeds 2 and 3 were not
repeated on this RTL.

R29 passed every check at both grades but ``faults``, which stopped on one of
its eleven planted faults::

   error out_tlast_reset: patch exited with 1: 1 out of 1 hunk FAILED -- saving rejects to file rtl/transmitter.sv.rej

The patch that takes the reset off ``out_tlast`` was written against release
1.4's transmitter. Rewritten against the present one (2b87958) and applied
to a copy, it makes the four-state reset check fail with 22 unknown values
after reset, as planted. R30 ran both grades again from a fresh clone at
2b87958, whose build equals R28's byte for byte.

R30 ran ``signoff run CONFIG -j 4 --release`` for both grades side by side
in that clone, and ``make own-checks`` and ``make reports RUN=R30`` there::

   SIGNOFF PASS lyndhurst_dfe_grade2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lyndhurst_dfe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks: PASS

Both gave R28's figures, with 11 of 11 planted faults caught and the record
check 17 of 17. signoff/reports/ holds both outputs and the clock and
crossing reports.

DRC: the default draw checked 77 of the die's 384 windows, without a marker
beyond the rules that stock blocks break too. The seeded draws of release
1.4 were not repeated on this layout.

What was not run
----------------

- The two-multiplier build is simulated, not laid out.
- The metal-only rehearsal of release 1.4 (eco/rehearsal.eco) names cells
  and chains of release 1.4's layout and was not applied to this one.
