R5: first clock tree and route
==============================

The back end ran on the R3 placement: clock tree with the clock head at the
middle of the west edge, balancing, timing repair at SS and FF, global route
on M2 to M7 and detailed route. The tree and global route went through, and
the detailed route stopped before its first iteration:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_path0.u_store.u_capture_ram0.u_macro/rd_out[0]
   (fakeram_256x64). 1388 pins have none (...). 1388 pins of blocks lie on no track of
   their layer (place_macro puts them on tracks), or fixed metal shuts them in.

Cause
-----

Every signal pin of the twelve macros is a 24 nm stub on M4 at the macro's
west edge. M4 runs horizontally with tracks at y = 0.012 + k x 0.048 um. The
floorplan places each macro row flush with the core's top or bottom edge,
which puts the pin centers 12 nm (path 0, R0), 24 nm (path 1, MX) or 44 nm
(read-back FIFOs) off the tracks, so the router finds no way into any of them.

Fix
---

The floorplan must snap each macro's y so that its M4 pins fall on tracks:
down for the top row, which keeps it inside the core, and up for the bottom
row. A run-time copy of the floorplan script with that snap (macros move by
8 to 44 nm) routed in R6. The change belongs in the floorplan stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - R5 (macros as placed)
     - R6 (pins on tracks)
   * - Clock tree latency, SS (ps)
     - 331 to 348
     - 353 to 376
   * - Setup WNS after the tree (ps)
     - +33.6
     - +53.3
   * - Global route overflow
     - 0 (tightest 92%)
     - 0 (tightest 96%)
   * - Detailed route
     - stopped, DRT-0073 on 1388 pins
     - 0 violations after 5 iterations

Run times on 8 threads: clock tree and repair 44 s, global route 3 s.
Nothing after the global route ran in R5.
