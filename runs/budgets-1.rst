Tile budgets from the top as built (run budgets-1)
==================================================

The tile's port budgets were typed by hand. Their maximum delays came from
the first floorplan's distances and no longer held: in release 2.0's top
``lane_data`` arrives at up to 593 ps at SS against a top share of 300 ps.
Their minimum delays came from release 1.1's top. This run fixes a margin
for each group of ports from two routings of the top, derives the budgets
once from release 2.1's top, and writes them with the matching port entries
of the tile's sign-off. The rule and the tables of margins are in
*Dinghy-SAF plan*, Budgets across the boundary.

Arrival report
--------------

``make report-tile-arrivals`` now also reports the output groups
(``bcast_out``, ``sum_data``, ``sum_frame``, ``sum_valid``) and splits the
settings bus into ``cfg_data``, ``cfg_slot`` and ``cfg_write``. For an
output it gives the latest hold requirement and the earliest setup
requirement that the top's paths leave at the tile's pins, against each
tile's own reference, with the top's clock uncertainty set to 0 because the
tile applies its own. For an input it adds the setup and hold requirement
of the tile's views at the pins, which shows what the tile needs. Only
tile 0's ``sum_frame`` and tiles 0 to 3's ``sum_valid`` drive anything in
the top, so the other 27 of those pins have no requirement and are counted
as unused. The report fails on a pin group that matches nothing, a pin
that drives a load but has no path, an output group without a path in any
tile, and a hand-off figure that is not a number.

Measured pair
-------------

Release 1.1's top was rebuilt from commit 3b0d9dd in a checkout of its own,
without the later release's locked files, and measured over its own tile.
Release 2.0's top is the one built at release 2.1's commit b898d53 from
release 2.0's unchanged sources, measured over the tile built in the same
run. Release 1.1's figures at FF came out as the
plan recorded them (``lane_data`` 20.5 ps, ``rst_n`` 16.9 ps, ``bcast_in``
66.4 ps, ``cfg_write`` 32.1 ps). Release 2.1's top, release 2.0's with the
metal change of ECO 2, gives the same figures as release 2.0's in every
group, the only difference being 0.1 ps on one row of ``scan_in``.

The moves are large at SS. ``lane_data``, ``advance`` and ``cfg_data`` each
arrived 60 to 65 ps later in release 2.0 than in release 1.1, and ``swap``
about 100 ps earlier, so the maximum delays of three groups carry 69 ps of
margin. At FF the largest move that reaches a group's earliest figure is
26.3 ps (``rst_n``).

Budgets
-------

.. list-table:: Budgets of the tile's ports, old and derived (ps)
   :header-rows: 1

   * - Tile ports
     - Old minimum / maximum
     - Derived minimum / maximum
     - Margins, FF / SS
     - Top share / tile share
   * - ``lane_data``, ``lane_frame``, ``swap``
     - 10 / 300
     - 16 / 663
     - 18 / 69
     - 663 / 337
   * - ``advance``, ``rst_n``
     - 6 / 400
     - 10 / 516
     - 33 / 69
     - 516 / 484
   * - ``bcast_in``
     - 55 / 500
     - 59 / 587
     - 13 / 19
     - 587 / 413
   * - ``bcast_out``
     - 0 / 500
     - 10 / 617
     - 13 / 24
     - 617 / 383
   * - ``cfg_data``, ``cfg_slot``, ``cfg_write``
     - 20 / 450
     - 20 / 686
     - 13 / 69
     - 686 / 314
   * - ``sum_data``, ``sum_frame``, ``sum_valid``
     - 0 / 500
     - 22 / 518
     - 18 / 29
     - 518 / 482

Every minimum delay rose or stayed, so the tile's hold repair on its ports
has no more to do. The hold requirement of release 2.1's tile views at FF
lies at least 20 ps under the new minimum delay in every input group
(``cfg_data``, -0.6 ps against 20 ps, is the closest).

Every maximum delay rose, and the tile's share fell by 18 ps (sums) to
363 ps (lanes). The
setup requirement of release 2.1's tile views at SS, the latest input delay
that the tile met in that layout, is shorter than the new maximum on six
ports:

.. list-table:: Release 2.1's tile against the derived maximum delays, SS (ps)
   :header-rows: 1

   * - Port
     - Setup requirement of the views
     - Maximum delay
     - Left
   * - ``lane_data``
     - 644.7
     - 663
     - -18.3
   * - ``lane_frame``
     - 532.7
     - 663
     - -130.3
   * - ``swap``
     - 784.3
     - 663
     - +121.3
   * - ``advance``
     - 534.6
     - 516
     - +18.6
   * - ``rst_n``
     - 568.0
     - 516
     - +52.0
   * - ``bcast_in``
     - 582.0
     - 587
     - -5.0
   * - ``cfg_data``
     - 640.2
     - 686
     - -45.8
   * - ``cfg_slot``
     - 579.1
     - 686
     - -106.9
   * - ``cfg_write``
     - 608.9
     - 686
     - -77.1

The requirement is the earliest over the sixteen tiles, with the 30 ps
uncertainty, so it is an estimate that can lie 10 to 20 ps from what the
tile's own sign-off will report. The outputs leave room: the tile's latest
arrival at ``bcast_out`` is 178.2 ps against the 353 ps that the new
maximum allows, and at ``sum_data`` 208.9 ps against 452 ps. The new tile
has to shorten the paths from ``lane_frame``, the three settings inputs,
``lane_data`` and ``bcast_in``. ``lane_frame`` and ``cfg_slot`` take the
budget of the group's latest port; with budgets of their own they would
get 444 ps and 535 ps and meet it.

Release 3.0 against the budgets
-------------------------------

The tile was laid out again with the derived budgets. Placement first
stopped: the port buffering passed over 21 ``lane_data`` and 33
``cfg_data`` ports whose arrival is now late, and the shared delay cells
need one buffer a port, so the placement script now buffers those ports
itself (78 ports in the end). The routed tile then met every budget: its
sign-off reads +14.0 ps of setup at SS and +7.6 ps of hold at FF (run
release-3.0-record), against +81.1 and +8.2 ps with the old budgets, so
the tile's share is now what limits its setup. Every shortfall of the
table above was closed by the layout.

The top was then closed to the committed budgets with ``make
check-tile-budgets``. Four builds of the top were checked:

.. list-table:: Budget check on the routed top (ps)
   :header-rows: 1

   * - Build of the top
     - Result
   * - On the tile's own views
     - ``bcast_in`` maximum broken by 6.6 ps (593.6 at tile 15),
       ``bcast_out`` minimum by 3.2 ps (6.8 at tile 11)
   * - On a budget view of the tile for those two sides
     - ``sum_data`` maximum broken by 40.2 ps (558.2 at tile 4)
   * - On a budget view for every maximum and the outputs' minimums
     - ``bcast_in`` minimum broken by 1.2 ps (57.8 at tile 6)
   * - On a budget view for every budgeted side
     - pass, at least 8.9 ps left on every bound

The first build shows the cause. The top's repair worked against the
tile's own views, which hold the new tile's slack on every port, so
nothing kept the top's paths inside the budgets, and the top's clock tree
moved the tiles' clock pins against the top's registers by up to 30 ps
from one build to the next. The flow therefore lays the top out on a
budget view of the tile (``flow/top/budget_view.py``, stage
``budget_views`` of ``flow/top/top.mk``): the tile's views with every
budgeted arc replaced by the arc that the budget allows, counted from the
tile's clock pin with the tile's insertion taken from its clock tree
paths. Maximum delays are asked 5 ps inside the budgets and minimum
delays 3 ps inside, because a hold check already takes the tile's clock
pin at its late arrival. An output arc's delay table is shifted, not
flattened, so that it reads the budget at the tile's own 5 fF load and
keeps its slope: with flat tables the timer saw no drive resistance at the
tile's outputs and no slew on the top's wires from them, and the sign-off
found a hold buffer's input on a ``bcast_out`` net at 333 to 363 ps
against its 320 ps limit (runs release-3.0-record-first and
release-3.0-record-second), where the flow read 204 ps. Sign-off, the flat check and this check read the
tile's own views. The two middle builds show that a budget view of a few
sides is not enough, because each new clock tree moves other groups.

.. list-table:: Release 3.0's top against the budgets (run release-3.0-record, ps)
   :header-rows: 1

   * - Ports
     - Maximum, figure at SS
     - Left
     - Minimum, figure at FF
     - Left
   * - ``lane_data``, ``lane_frame``, ``swap``
     - 663, 553.4
     - 109.6
     - 16, 31.0
     - 15.0
   * - ``advance``, ``rst_n``
     - 516, 394.6
     - 121.4
     - 10, 38.2
     - 28.2
   * - ``bcast_in``
     - 587, 518.9
     - 68.1
     - 59, 72.3
     - 13.3
   * - ``bcast_out``
     - 617, 515.4
     - 101.6
     - 10, 59.2
     - 49.2
   * - ``cfg_data``, ``cfg_slot``, ``cfg_write``
     - 686, 621.0
     - 65.0
     - 20, 29.7
     - 9.7
   * - ``sum_data``, ``sum_frame``, ``sum_valid``
     - 518, 389.5
     - 128.5
     - 22, 81.7
     - 59.7

The flat check over both levels passes at SS and FF in every mode on the
same layouts (+44.5 ps setup at SS, +6.5 ps hold at FF), and remains the
proof of the paths themselves. The release top was built twice more after
the fourth build, for the slew at the tile's outputs (runs
release-3.0-record-first and release-3.0-record-second), and the table
gives the last of them.

No group needed the top to deliver earlier than release 2.1's top did: the
tile met every derived maximum delay in its own layout, so the split of
each path's cycle is the one in the budget table above.

Commands
--------

Each arrival report took about 40 s a corner with four threads.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make report-tile-arrivals`` with ``TILE_ARRIVAL_TOP_NETLIST``,
       ``_TOP_SPEF``, ``_TILE_NETLIST``, ``_TILE_SPEF``, ``_VIEWS`` and
       ``_DIR`` set to each of the three tops and their tiles
     - Reports at SS and FF for releases 1.1, 2.0 and 2.1
   * - ``make derive-budgets BUDGET_ARRIVALS=``\ *folder of release 2.1's
       reports*
     - The generated constraints, port entries and report copies; the
       same files again byte for byte from the copies (``make
       derive-budgets``)
   * - ``signoff validate signoff/saf_tile.toml``
     - Valid, with both included files
   * - ``signoff run signoff/saf_tile.toml --early`` on release 2.1's
       placed tile netlist, ``-j 4``
     - ``SIGNOFF PARTIAL``, sdc 29 of 29 (``input_delay`` and
       ``output_delay`` in all three modes), constrained 26 of 26
   * - The same with a copy of the port entries whose lane maximum is
       0.700 ns
     - sdc fails ``input_delay`` in ``func``, ``capture`` and ``shift``
       (``[0.016, 0.663] ns as written``), so the included entries are read
   * - The tile's ``func``, ``capture``, ``shift``, ``flow`` and ``view``
       constraints read on release 2.1's placed tile netlist
     - No warning, and each group's input or output delay as generated
   * - ``checks/tile_budgets.py check`` on the committed reports
     - ``PASS``, 13.3 ps left on the tightest bound (``cfg`` minimum)
   * - The same with the lanes' maximum at 300 ps
     - ``FAIL, 1 of 12 bounds broken: lane_data* lane_frame swap max 300 ps
       by 293.2 ps``
   * - ``signoff lock``
     - ``LOCK PASS``

Not checked
-----------

The shortfalls of release 2.1's tile above are estimates from its views;
the new tile's sign-off replaced them. The budget view's insertion is the
middle of the tile view's shortest and longest clock tree paths, not the
mean over its registers that the check uses, and the view's clock slews
are fixed at 32 ps (SS) and 21 ps (FF); the margins of the view cover the
difference on this layout, and the check, not the view, is the proof.
