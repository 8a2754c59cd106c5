Run r05: routing the present RTL, and the queue-macro pin access
================================================================

``make route`` on commit ``66b4b5b``, the first layout of the present RTL, stopped in
detailed routing with 327 markers (Lef58SpacingEndOfLine, metal spacing, end-of-line
keep-out and corner spacing), 318 of them on the pin edge of ``u_queue2.u_upper``.
The three queue-macro moves of run r04 were fixed x positions found for the earlier
outline. The new synthesis changed the cell area slightly, the outline grew from
216.92 x 135.54 to 217.78 x 136.08 um, and every macro moved with it.

The markers lie between a macro's 24 nm signal pins and its own M4 supply pins,
where an M5 track crosses or touches the pin column, so that the M4-M5 via reaches
past the pin. Every clean macro had its nearest M5 track 6 to 18 nm clear of the
column. The floorplan now places each queue macro by that rule: the channel-side
track 12 to 18 nm beyond the pin column, the other side's at least 6 nm inside it,
and every M5 supply strap at least 48 nm away, moving the macro by the smallest step
that meets it (``9a663c0``, ``ae777ce``, ``03fe149``; ``doc/floorplan.rst``, Macro
pairs). The rule is empirical, from about a dozen placements.

.. list-table::
   :header-rows: 1

   * - Layout
     - Outline (core, um)
     - Router markers
   * - ``66b4b5b``, fixed moves
     - 217.78 x 136.08
     - 327
   * - ``03fe149``, rule at macro placement
     - 217.78 x 136.08
     - 0
   * - ``03fe149`` with the r04 outline
     - 216.92 x 135.54
     - 0

On the routed layout of ``03fe149`` the flow's own timing (``make views``, one corner a
session, extracted) and clock report give:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - func setup WNS (ps)
     - -0.6
     - +150.0
   * - func hold WNS (ps)
     - -15.1
     - -17.1 (TNS -71.3)
   * - shift hold WNS (ps)
     - -15.7
     - -17.1 (TNS -77.0)
   * - Insertion delay (ps, limit 350)
     - 179.8 to 239.3
     - 100.2 to 132.7
   * - Skew (ps, limit 80)
     - 59.5
     - 32.5
   * - Regional-gate spread (ps, limit 20)
     - 37.1
     - 22.0

Hold misses by up to 17 ps at both corners, and the regional gates still miss
their 20 ps. The sign-off command has not judged this layout. Placement of the same
commit gives -42.8 ps in functional mode at SS (r03 gave -7.6 ps with the macros
a few nanometres elsewhere), which shows how much the placed slack moves with small
changes of the floorplan.
