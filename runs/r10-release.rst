Run r10: release 1.0 from a clean checkout
==========================================

Release 1.0 is commit ``abba638``, tagged ``v1.0``. Its RTL, constraints and flow are
those of ``2be5cd7``, which run r09 signed off. The commits between them change
documents, run records, pictures and the testbench's ``mgmt_reset`` run. ``make
signoff THREADS=8`` ran on a clean clone of the tag, with an empty environment apart
from the tools' paths and a new, empty ``HOME``, in about 33 minutes, and then
``signoff run signoff/didim_pbr.toml --release`` ran once on the same build
(23 minutes).

A first release run
-------------------

The same two steps first ran on ``01f6d2d``, which was then the release candidate.
Both passed (``make signoff``: SIGNOFF PASS, 29 passed; ``--release``: SIGNOFF PASS,
29 passed, nothing open), but the mutants check printed two survivors of its control
draw, also present in run r09:

.. code-block:: text

   note: survivor 106 (control): rtl/pbr_ingress.v:101: u_ingress3.accepted stuck at 1 as the condition of 'if (accepted) begin', in the logic of u_ingress3.s1_hdr
   note: survivor 108 (control): rtl/pbr_mgmt_port.v:67: u_mgmt.done_armed_q inverted

Mutant 106 cannot be seen at the ports (the bench guide says why). Mutant 108 was
rebuilt by hand (the register's next state inverted) and passed every run. With
``clk_core`` at 888 ps, the core's done of one register access has fallen before the
next request is registered, so the port's arming never decides anything. The
``mgmt_reset`` run gained a slow-core phase (``0a04564``): with ``clk_core`` at 4 ns,
twelve writes are each followed at once by a read of the same entry. The design
passes it, and the hand-built mutant returns the write's answer to all twelve reads.
With ``clk_core`` at 5 ns the design stalls, because the core can miss the request's
low phase between two accesses. The interface page now states that ``clk_core`` must
run at least as fast as ``clk_mgmt``, and the bench guide lists the 5 ns variant as a
known miss. The tag was then moved to ``abba638`` and both steps ran again.

``make signoff``
----------------

All 23 own checks and failing cases passed, and the sign-off ended in SIGNOFF PASS.
Its record check compared the figures with ``runs/signoff.csv`` of run r09, and all
20 items passed. Mutant 108 is now caught, and the control draw reads 95% (90% in run
r09).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1384 s
           note: survivor 106 (control): rtl/pbr_ingress.v:101: u_ingress3.accepted stuck at 1 as the condition of 'if (accepted) begin', in the logic of u_ingress3.s1_hdr
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS didim_pbr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The routed DEF is identical to run r09's, and so are the lines of every own check
(clock report, gated share, SLVT share, utilization, scan flush, cell breakdown).
Every figure in the README therefore stands for this run as well, with the control
mutants at 95%. Of the hand-off views, the netlist, LEF, SPEF, the three Liberty
models, both SDC files, the latency table and ``compare.txt`` have the checksums of
run r09. The GDS files have the same size and differ in 1,242 bytes, from the dates in
the library header on, and the DEF that they were streamed from is identical.

``--release``
-------------

The release bars passed on every check, and the run reported no line open:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1389 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS didim_pbr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The three reservation rows of ``signoff/pending`` are the project's own keys, which
the command does not judge, so they are not among its lines. They stay open as the
README's known limits.

Continuous integration
----------------------

``.ci/run`` ran on a clean clone of ``baaeb53`` (the flow of ``2be5cd7``) with an empty
``HOME``: the sign-off's lock, design, bench, coverage and mutants checks, the
four-state reset check and its failing case, synthesis through placement, the
floorplan check and its failing case, equivalence of the placed netlist and the
early sign-off. It passed in 473 seconds (mutants took 246 of them).

It ran again on a clean clone of the tag ``v1.0`` (``abba638``), with the slow-core
phase in the bench, and passed in 440 seconds.

Setup repair
------------

The breakdown of run r09 counts 3,864 setup-repair cells. At SS in functional mode,
1,724 of the 2,915 ``rebuffer`` cells outside the ``scan_en`` tree sit where the setup
slack is 100 ps or more, and 257 of the 937 ``remap`` cells (read by a one-off script
on run r09's layout, not committed). Rebuffering puts such cells on the branches of a
net that do not bind, to take load off its critical branch, so their slack alone does
not show them to be idle. They were not traced further.
