Run r25: release 2.2
====================

Release 2.2 is commit ``5c94a7d``: release 2.1 with the register port's replay at a core
reset, laid out anew in release 1.3's outline, ports, pins and pin order. Run r25 ran
``make signoff RECORD=1 THREADS=8`` on a clean clone of that commit, with an empty
``HOME`` and ``build/`` linked to an empty folder, then ``signoff run
signoff/didim_pbr.toml -j 14 --release`` on the same checkout, and then ``.ci/run`` on
another clean clone.

Cause and fix
-------------

Release 2.1 acknowledged a write whose handshake was open when ``rst_core_n`` fell and
then lost it: the core performed it, its reset cleared the register, and the register
port let the request fall, because the host lowered ``mgmt_req`` at the acknowledge or
the port dropped the request while it saw the core in reset. The port now also
synchronizes the core's ready, replays an access that is open when it sees the core
down, and lowers ``mgmt_ack`` only after four quiet edges. Before the release the
message model (44 passed, 0 failed) showed release 2.1's rule losing a write
(``messages_write_2_1``), and the bench's new replay phases failed on release 2.1's port
with 34 lost writes and passed on the new one.

make signoff
------------

``make signoff RECORD=1 THREADS=8`` ran from 07:29 to 08:07 (38 minutes). Synthesis gave
58,191 cells at the sign-off's count. Every own check and failing case passed, and the
sign-off ended in

.. code-block:: text

   PASS  bench        16 of 16 items passed, 210 s
   PASS  slack        36 of 36 items passed, 229 s
   PASS  crossings    8 of 8 items passed, 258 s
   PASS  coverage     3 of 3 items passed, 287 s
   PASS  power        4 of 4 items passed, 691 s
   PASS  drc          3 of 3 items passed, 818 s
   SIGNOFF PASS didim_pbr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run r25)
     - Release 2.1 (run r24)
   * - Setup at SS, func and shift
     - +25.8 ps, +2,582.9 ps
     - +20.6 ps, +2,594.3 ps
   * - Hold at FF, func and shift
     - +10.0 ps, +10.0 ps
     - +10.1 ps, +10.1 ps
   * - Cell area without taps
     - 9,797.3 um2
     - 9,781.5 um2
   * - Hold cells
     - 3,625
     - 3,620
   * - Workload power at TT
     - 64.94 mW (9,288 cycles)
     - 70.37 mW (7,963 cycles)
   * - IR drop
     - 1.11%
     - 1.22%
   * - Skew over all registers
     - 37.4 ps
     - 38.2 ps
   * - Coverage, lines and branches
     - 99.77%, 99.42%
     - 99.77%, 99.40%
   * - Mutants, overall and control
     - 100%, 95%
     - 100%, 90%

The workload run carries the same 9,844 headers in more cycles, because each register
access's low phase is three edges longer, so its average power fell while its energy
rose to 535.6 nJ. The only control survivor is ``rtl/pbr_ingress.v:101``, release 1.0's
survivor that the ports cannot show. ``make hold-causes`` read 78 acted endpoints, the
nearest 0.5 ps from sign-off against its 7 ps band.

--release and CI
----------------

``--release`` ran from 08:07 to 08:24 and ended ``SIGNOFF PASS didim_pbr: 30 passed``,
with the record check on all 32 items. ``.ci/run`` on a clean clone of ``5c94a7d`` with an
empty ``HOME`` passed in 695 s. The four-state simulator was not run.
