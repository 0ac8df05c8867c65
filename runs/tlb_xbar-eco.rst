Crossbar partition ECO trial
============================

We tried to close the crossbar partition's open sign-off items (hold at FF,
setup at SS, data slew, port skew and clock slew, and the own skew target)
by an ECO on its routed and swapped database, so that the tree stage and
the route would not have to run again. The trial did not reach a routed
result, and its script is not in the repository yet. This record keeps
what the runs showed.

Method
------

The ECO read ``final.odb`` with ``final.spef`` for each corner, on top of
a placement estimate for the nets that it changes. Read in that order, its
session matched the first whole sign-off run closely:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - ECO session
   * - setup at SS (ps)
     - -7.3
     - -7.3
   * - hold at SS (ps)
     - -4.0
     - -4.0
   * - hold at FF (ps)
     - -25.7
     - -25.6

It then balanced the clock by units (a clock gate with every register
below it, or one leaf buffer of the free-running tree): stronger gates
where the slew at their registers was over 65 ps at SS, stronger leaf
buffers below late gates, and ``BUFx2`` delay buffers ahead of early
units. Slew, hold and setup repair followed, then an incremental route of
every net whose pins or cells changed.

Findings
--------

- Delaying early units round by round moved the mean up with them (206 to
  218 ps), and each round's buffers made the next round's early units.
  That version ended at -61.7 ps setup and -65.5 ps hold at FF and was
  stopped. With the target fixed at the routed tree's mean, the units were
  expected at 205.3 to 296.1 ps at SS (181.6 to 297.8 ps before), a spread
  of about 91 ps, still over the 80 ps limit.
- Moving a late gate one level up the tree made it 35 ps earlier, but the
  gates left on that level came out 8 to 43 ps later. A buffer of its own
  for each late gate made it later. Removing a trunk level gained nothing,
  since the gate then drives every leaf.
- Hold at FF cannot be closed by data-path delay within the budgets. The
  endpoints that miss 25 ps at FF have 18 to 30 ps of setup slack at SS,
  and a delay cell costs about twice its FF delay at SS. Of 2,268 endpoints
  under 6 ps of hold slack, only 66 took a delay cell, and of the 911
  failing input ports only 137 had room even at the port. Hold repair with
  buffers inserted 981 buffers and stopped at -26.8 ps (RSZ-0064).
- The cause is the tree. The budgets count from a register behind a cloned
  gate, clocked at 131 ps at FF and 251 ps at SS, while a free-running leaf
  register is clocked at 181 ps and 269 ps. Gated branches are mostly
  cells and free-running ones mostly wire, so their skew changes with the
  corner, and 5% of about 250 ps of insertion takes the rest of the window.
  The fix is a tree balanced at both corners in the tree stage.
- The incremental detailed route is in effect a full one on this
  partition: pin access 11.7 minutes, pass 0 26 minutes (13,381 markers),
  pass 1 22 minutes (749), about 25 GB at four threads. The third pass
  stopped on a pin without an access point (DRT-1231,
  ``u_mmt.u_queue.g_column[1].g_row[6].word[34]_reg/SE``), on a net that
  the ECO had not touched, so no database was written.

Not run
-------

Sign-off and the own clock-target check on an ECO result, and the GDS and
views of one. The crossbar partition's figures in the README stay those of
its first whole sign-off run.
