Bank mouths and routing reserves
================================

The trial placement's global route overflowed by 18,501 GCells after three congestion
iterations. These runs found the cause, moved the bank logic to the channel mouths and set the
routing reserves of the route stage. Each was judged at global route with three iterations and
``-allow_congestion``, on 4 threads.

Cause
-----

The congestion report named the nets. Almost all of the horizontal overflow was on the macros'
read data, and it stood at the west end of the south row, 140 to 160 um from the west edge::

    overflow by tile of 20 um, horizontal, trial placement
     80    0    0    0    0    6    0    4  407   37    0 ...
     60    0    0    0    0    1    0    0 1665  325   84 ...
     40    0    0    0    1    0    0    0 2986  780  932 ...
     20    0    0    0    0    1    0    0 2840  632  574 ...
    23658 g_bank[*].u_bank.u_high.read_data[*]
    23207 g_bank[*].u_bank.u_low.read_data[*]

The placer had put the output registers of all four south banks west of the row. Between a
macro and the row station it is indifferent, since a read data wire and an output wire are one
net each, so the 1,024 read data wires of the row crossed the macros on M6, the only
horizontal layer that the macros leave free, and turned down at the row's west end.

Fix
---

Each bank's 590 cells are now spread over the 16 um in front of its channel before global
placement and held there while the rest is placed, then legalized with everything else. The
placer's own regions could not serve: they count every macro of the die against each region and
diverged (GPL-0304). A second attempt that moved each bank cell to the mean of its pins inside
the mouth raised the overflow from 8,160 to 12,437, because the cells crowded together, and was
dropped. The north row was also mirrored top to bottom, for the clock (see `Clock tree and
hold <clock_tree.rst>`_).

The clock tree's double-spacing rule on its upper nets made the router give the rule up one
net at a time at the inner corner and restart, so that 30 iterations ran for over an hour. The
tree is now built without it. The remaining horizontal overflow sat where the north row's
return data runs east to its station and the south row's west to the corner station. Keeping a
tenth of the tracks on M5 to M7 and 15% on M4, instead of a quarter, removed most of it.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 9 9 9 9 9 9

   * - run
     - M2
     - M3
     - M4
     - M5 to M7
     - total
     - commit
   * - trial placement, reserve 0.25 on every layer
     - 604
     - 2,613
     - 6,967
     - 8,317
     - 18,501
     - 4a35b64
   * - bank cells at their mouths, placed design, reserve 0.25
     - 2,624
     - 3,052
     - 2,587
     - 3,140
     - 11,403
     - 9d0042b
   * - after the clock tree, spacing rule taken off, reserve 0.25
     - 2,341
     - 4,066
     - 2,260
     - 2,592
     - 11,259
     - c550e51
   * - after the clock tree, reserves 0.25, 0.20, 0.15, 0.10
     - 507
     - 3,666
     - 210
     - 329
     - 4,712
     - c550e51
   * - after the clock tree, reserves 0.20, 0.10 and 0.10 above
     - 434
     - 3,620
     - 125
     - 230
     - 4,409
     - trial only

The M3 overflow did not move with its reserve. It is spread over the logic region of the west
arm at 50 to 130 GCells in each 20 um tile, one track over in each, where the standard cells'
vertical pin access competes for M3. The route stage keeps the fourth row's reserves and runs
ten congestion iterations, which resolved nearly all of it on the pass at commit a8ac274::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              977830        320672           32.79%             3 /  0 / 62
    M3             1198361        558144           46.58%             0 /  3 / 33
    M4             1137495        501991           44.13%             4 /  0 / 48
    M5             1310818        497479           37.95%             1 /  1 /  6
    M6             1468744        419359           28.55%             3 /  0 / 39
    M7             1310375        187025           14.27%             1 /  2 /  5
    Total          7403623       2484670           33.56%            12 /  6 / 193

Not checked
-----------

No placement was run with routability-driven spreading. The 193 GCells left over are handed to
the detailed router, whose result is in the record of the first full pass.
