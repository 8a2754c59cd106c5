Didim-PBR runs
==============

Each row is one run of the flow on a committed state. Slack is at the slow corner
in functional mode unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 28f1bbc
     - synthesis, 16 and 8 groups
     - +4 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 7,321 (8 groups)
     - r01-first-synthesis.rst
   * - r02
     - 8e02da3
     - global placement, repair, legalization
     - -40.3
     - -0.122
     - +34.3 (ideal clocks)
     - not run
     - not run
     - 7,999
     - r02-first-placement.rst
   * - r03
     - 61df8d2
     - global placement, repair, legalization
     - -7.6
     - -0.008
     - +33.4 (ideal clocks)
     - not run
     - not run
     - 8,093
     - r03-credit-loop-fanout.rst
   * - r04
     - 7df2651 (RTL), bf75d1c (flow)
     - routed, GDS, full sign-off
     - -1.7
     - -0.002
     - +15.6 (FF)
     - 0
     - 0
     - 11,060
     - r04-first-full-signoff.rst
   * - r05
     - 66b4b5b
     - detailed route stopped
     - not reached
     - not reached
     - not reached
     - 0
     - 327
     - not reached
     - r05-pin-access.rst
   * - r05
     - 03fe149
     - routed, GDS (own checks only)
     - -0.6
     - -0.001
     - -17.1 (FF)
     - 0
     - 0
     - not read
     - r05-pin-access.rst
   * - r06
     - 82e3866 (RTL), 9bd0029 (flow)
     - routed, repaired after routing, GDS, full sign-off
     - +12.4
     - 0
     - +17.1 (FF)
     - 0
     - 0
     - 10,596
     - r06-repair-after-routing.rst
   * - r07
     - 0be65b2 (RTL 82e3866)
     - clean checkout to GDS, own checks, full sign-off, recorded
     - +9.9
     - 0
     - +15.7 (FF)
     - 0
     - 0
     - 10,859
     - r07-clean-signoff.rst
   * - r08
     - 8371eef to 5c792fc
     - routed, own checks only: planned trunk, ``scan_en`` at 2.5 ns, ``clk_mgmt`` delay, hold margin 5 ps before routing
     - +16.3 to +7.5
     - 0
     - +15.1 to +7.9 (FF)
     - 0
     - 0
     - 10,503 to 10,218
     - r08-planned-trunk.rst
   * - r09
     - 2be5cd7
     - clean checkout to GDS with spare cells, own checks, hand-off views, full sign-off, recorded
     - +11.8
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 10,206
     - r09-closure-signoff.rst
   * - r10
     - abba638 (v1.0)
     - clean checkout to GDS, own checks, hand-off views, full sign-off, then ``--release``
     - +11.8
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 10,206
     - r10-release.rst
   * - r11
     - f24e103 (v1.1)
     - clean checkout: release 1.0 to GDS, ECO 1 on it, own checks on both, hand-off of the ECO, sign-off of both, recorded, then ``--release`` of the ECO
     - +11.6
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 10,206
     - r11-eco1.rst
   * - r12
     - ef38afc to 25f739c
     - analysis of release 1.1's layout (run r11's build): hold cells, SRAM clocks, scan hops, own against sign-off hold, area and power by class
     - +11.6 (r11)
     - 0
     - +7.2 (FF, r11)
     - 0
     - 0
     - 10,206
     - r12-causes.rst
   * - r13
     - working tree on 25f739c to 5c20da2
     - routed, recovery stage; sign-off timing and power only
     - +14.1 to +20.0
     - 0
     - +16.6 to +6.9 (FF)
     - 0
     - not run
     - 10,105 to 9,711
     - r13-recovery.rst
   * - r14
     - 5c20da2, then 4629f49 (v1.2)
     - clean checkouts to GDS, own checks, hand-off views, full sign-off, recorded, cause and power analyses, then ``--release``; the first failed ``gatesim`` seed 2 on the bench's reset monitor
     - +25.1
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 9,505
     - r14-release.rst
   * - r15
     - working tree on 2fd3204 (release 1.2's layout)
     - ECO 2 feasibility on placement estimates, no wire changed
     - not run
     - not run
     - not run
     - not run
     - not run
     - 9,505 (unchanged)
     - r15-eco2-feasibility.rst
   * - r16
     - working tree on 7ca8c1d to 144a807
     - ECO 2 in metal on release 1.2's layout, own checks, hand-off, full ECO sign-off (record not yet written)
     - +25.1
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 9,505
     - r16-eco2.rst
   * - r17
     - 3cf6900 (v1.3)
     - clean checkout: release 1.2's layout and ECO 2's to GDS, own checks on both, hand-offs, both sign-offs recorded, analyses, then ``--release`` on ECO 2
     - +25.1
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 9,505
     - r17-release.rst
   * - r18
     - 57b34e7 to 3b4bd34
     - release 2.0's RTL: placement with and without the reservation forward, synthesis variants of the reservations, one layout to GDS
     - +40.4 (placement, ideal clocks); +13.2 own after recovery
     - 0
     - +34.3 (ideal clocks)
     - not read
     - not run
     - 9,685 (layout of 3b4bd34)
     - r18-credit-loop-forward.rst
   * - r19
     - d265a34 (clone)
     - release 2.0 candidate: layout to GDS, every own check, full sign-off with release 1.3's bench (bench, gatesim, coverage and mutants fail on the old reservation checks)
     - +17.3
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 9,685
     - r22-release.rst (section Candidate)
   * - r20
     - 59b78a8 (clean checkout)
     - release 2.0 candidate: every own check, full sign-off passed; the four-state bench and the hold comparison led to two more commits
     - +17.3
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 9,685
     - r22-release.rst (section First clean run)
   * - r21
     - 96edb91 (clean checkout)
     - corrected bench: layout and every own check, sign-off stopped for run r22
     - +13.0 (own)
     - 0
     - +10.0 (FF, own)
     - 0
     - not run
     - 9,685
     - r22-release.rst (section Bench correction)
   * - r22
     - d23b2a3 (v2.0)
     - clean checkout: release 1.3's floorplan and the layout to GDS, every own check, sign-off recorded, analyses, then ``--release``
     - +17.3
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 9,706
     - r22-release.rst
   * - r23
     - 655c89c, 887760f and c8cdd90 (working build)
     - release 2.1's slots: loop paths at placement against release 2.0's, synthesis by unit, two layouts, and the sign-off's size, slack, corners and power on the second
     - +20.6 (second layout)
     - 0
     - +10.1 (FF)
     - not run
     - not run
     - 9,782
     - r23-slot-per-sub-queue.rst
   * - r24
     - 81d7ab1 (v2.1)
     - clean checkout: release 1.3's floorplan and the layout to GDS, every own check, sign-off recorded, analyses, then ``--release``
     - +20.6
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 9,782
     - r24-release.rst
   * - r25
     - 5c94a7d (v2.2)
     - clean checkout: release 1.3's floorplan and the layout to GDS, every own check, sign-off recorded, analyses, then ``--release`` and CI
     - +25.8
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 9,797
     - r25-release.rst
