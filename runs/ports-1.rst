Port slack of the routed top
============================

Run ports-1 (``make report-port-slack``, commit 878554f layouts: top of
878554f, tile of fe20e84) times the routed top flat over the 16 routed
tiles, each level with its own extracted parasitics, in the ``func`` mode
with propagated clocks, and gives the worst slack of each port group. It is
a report, without a verdict; the sign-off's slack check judges the same
paths at the top with the tile's views. Slack in ps:

::

   corner  group      setup     hold
   SS      lanes       74.4     32.1
   SS      sums       243.2    124.3
   SS      apb_in    5309.5     38.5
   SS      apb_out   5636.7    133.9
   FF      lanes      233.7     29.3
   FF      sums       394.5     70.9
   FF      apb_in    5643.4     12.5
   FF      apb_out   5803.1     68.4

``lanes`` are ``lane_data``, ``lane_frame``, ``lane_valid`` and ``trig``
(500 ps input delay), ``sums`` are ``sum_data``, ``sum_frame`` and
``sum_valid`` (400 ps output delay), and the APB groups carry 4 ns each way
on ``pclk``. The tightest are the lane inputs at SS, into the link stage
across the die, and APB input hold at FF. The report stops with a failure on
a missing input, as a run with a missing parasitics file showed.
