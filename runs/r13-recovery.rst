Run r13: hold and repair cell recovery, development runs
========================================================

Release 1.2 is a new layout of release 1.1's RTL. Run r12 traced release 1.1's 8,278
hold cells and 3,859 setup-repair cells to their causes. This record covers the
development runs in the working tree that took the flow from release 1.1's settings
to release 1.2's, each judged on a routed layout and, where it says so, on the
sign-off's figures (``signoff run --only slack,power``). The release run of the
result is run r14.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Cell area (um2)
     - Setup SS (ps)
     - Hold FF (ps)
     - Power (mW)
   * - r11 (release 1.1)
     - 
     - 8,278
     - 10,206.3
     - +11.6
     - +7.2
     - 71.38
   * - r13a
     - SRAM clock offset, hold after the tree only beyond 20 ps, no setup repair at
       placement, hold recovery keeping 15 ps and the routed repair to 15 ps
     - 6,611
     - 10,105.2
     - +14.1
     - +16.6
     - not run
   * - r13b
     - Setup repair at placement back, delay cells for hold repair, power recovery
       and threshold swaps before hold recovery
     - 6,829
     - 9,710.6
     - +12.3
     - +16.5
     - 70.37
   * - r13c
     - 4 ps of room on each removal, no threshold swaps
     - 7,466
     - not run
     - not run
     - not run
     - not run
   * - r13d
     - Chains of hold cells turned into delay cells, the routed repair to 10 ps
       (recovery stage alone, on the repaired route of r13c)
     - 6,080
     - not run
     - not run
     - not run
     - not run
   * - r13e
     - Hold repair pads only the endpoints under its margin, at every step
     - 2,592
     - 9,757.4
     - +20.0
     - +6.9
     - 70.29

Hold cells, cell area and power come from ``make cell-breakdown`` and the sign-off's
power check on each run's layout; setup and hold from the sign-off's timing.

What the runs found
-------------------

* **SRAM offset.** The early SRAM clock pins (every pin but the upper queues' read
  clocks) moved 30 to 50 ps ahead of their registers at SS, and the SRAM hold cells
  fell from 2,141 to 639 in r13a. The clock report gave 281.0 to 334.6 ps of insertion
  and 53.6 ps of skew at SS, within the 350 and 80 ps limits.
* **Setup repair at placement.** Without it (r13a) the later repairs added more:
  4,326 setup-repair cells (430.0 um2) against 3,859 (344.1 um2). It was put back.
  The cause that run r12 found, setup-repair cells on paths that no longer need them,
  is left to power recovery.
* **Power recovery.** With the own worst slack below the 20 ps floor, the router's
  power recovery first repaired setup toward the floor, and in r13b sized 12,811 cells
  (8,676 down), which took 161 um2 off the logic. In r13e, with the floor above the
  own worst slack of 12.0 ps, it repaired setup toward the floor and took every change
  back, and with the floor 0.5 ps under that worst slack it changed no cell either.
  The release run (r14), whose worst own slack was 15.3 ps, recovered above the 12 ps
  floor and sized 11,224 cells. Threshold swaps by slack (3,256 cells in r13b) left
  the worst own slack at -5.4 ps, because a swap also loads the driver of a path that
  it is not on, and run r12 had put their gain at 0.013 mW at most, so they were
  dropped.
* **Hold recovery.** In r13b to r13d the recovery removed 961 to 1,589 hold cells and
  merged 470 more into delay cells, and the routed repair after it put 1,800 to 2,100
  back. A count of the endpoints after the recovery showed 3 under 10 ps (func) and
  297 under 15 ps, so the recovery itself had kept its budgets.
* **The repair's own padding.** The router's hold repair, by default, also keeps
  slack in hand at endpoints near its margin. On the recovered layout of r13d, three
  endpoints under a 10 ps margin took 1,813 hold cells that way in functional mode
  and seven took 1,331 in shift mode; with padding only at the missed endpoints they
  took 3 and 0. With that at every step (r13e), the tree's repair inserted 39 and 485
  hold cells, global routing 1,611, and the recovery found 2,207 hold cells to work on.
  It removed 7, merged 108 into delay cells and made 138 delay cells, and the routed
  repair to 10 ps added 493. This is the cause of most of the hold cells of release
  1.1: its repairs padded thousands of endpoints that met their margin.
* **Scan hops.** The reorder found 6 hops over 24 ps at FF (worst 26.1 ps) on the
  layouts of r13b to r13e and swapped 1. The other five had no neighbour that kept all
  three new hops within the bound and 15 um.
* **Guard bands.** On r13e the sign-off's worst hold at FF was +6.9 ps against the
  own +10.1 ps after the routed repair, 3.2 ps apart, within the 3.7 ps measured on
  release 1.1 at endpoints under 30 ps.

Not run
-------

DRC, LVS, the clock and electrical checks and the own checks were run on the release
run only (run r14). Runs r13c and r13d were not timed by the sign-off.
