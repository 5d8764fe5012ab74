Top-level track budget and global-route congestion
==================================================

The design review's finding R3 asks for the horizontal tracks and wires at
each cut through the centre and over the nearest tiles, counted from the
layout, and for the top's global-route congestion map. Both were made on the
third top placement (``3_place.odb`` of the flow, RTL of commit b17b9e6),
before clock-tree synthesis.

Track count
-----------

``scripts/track_budget.py`` counts the horizontal tracks of M2, M4 and M6 that
cross each vertical cut, less those under a macro obstruction on that layer
and under a power strap, and the signal nets with pins on both sides of the
cut. The cuts are the middle of tile 3, the west edge of the centre, the
middle of the centre, the east edge of the centre and the middle of tile 4.

.. code-block:: text

   cut_um  M2_free  M4_free  M6_free  free  nets  used_pct  budget_pct
    247.29       0       0    2175   2175   637     29.3     60  ok
    278.32    3863    3105    2175   9143   718      7.9     60  ok
    372.60    1459    1354    2175   4988  1513     30.3     60  ok
    466.88    3863    3105    2175   9143   807      8.8     60  ok
    497.91       0       0    2175   2175   726     33.4     60  ok

Over the tiles only M6 runs east-west, and 2,175 of its 2,329 tracks are free
of straps there. The worst cut takes 33% of the free tracks, inside the
60% budget. The script fails, as it should, when the budget is set to 25%
(``TRACK_BUDGET=0.25``: three cuts over).

Global route
------------

We ran ``global_route`` on the placed top with the platform's layer
adjustment of 0.25 on M2 to M7 and five congestion iterations, allowing
congestion so that the map is complete. It took 5 minutes on 4 threads.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              777717        115702           14.88%             1 /  0 / 7814
   M4              757891        132263           17.45%             3 /  0 / 3655
   M6             1269990        646592           50.91%             2 /  0 / 5898
   Total          6415547       1318467           20.55%             6 /  3 / 17379

.. image:: pictures/yabby_tsm_grt_congestion.png

The overflow (red) lies in horizontal bands over tiles 1 to 6 and in the
channels beside the centre. The cut count says the tracks suffice on average,
so we read the cause as local: the buses cross the tiles at the heights of the
tile pins, in bands on M6, where the router's 25% derating leaves 3 tracks in
a GCell and 4 are wanted. This reading is not yet confirmed by a run. A run
with 50 congestion iterations had not finished after 9 of them (about a minute
each) and was stopped.

Next, before detailed routing: spread the tiles' ``pr_`` and ``rs_`` pins
over the whole long edge, lower the M6 adjustment over the tiles, where the
top places no cells, and move the result buses of the inner tiles to M4 in
the feeder bands. The routing of the tile row is not judged until the
overflow is zero.
