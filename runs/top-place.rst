Top placement: crosstalk buffering and SLVT share
=================================================

The first placement of the top (run top-place-1, commit 3d42d33, on the
placed tile's trial views) missed timing and the top's cell limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells without taps
     - SLVT share
     - WNS (ps)
     - TNS (ns)
     - Enable path (ps)
     - Trunk to tile (ps)
   * - top-place-1
     - 27,623
     - 46.5%
     - -257
     - -16.0
     - -138
     - -178
   * - top-place-2
     - 16,925
     - 11.8%
     - met
     - 0
     - met
     - met

The repair of top-place-1 aimed at a sign-off with crosstalk and buffered
the 640 broadcast risers, which run side by side on M7 over every tile
column, against their neighbours. The sign-off timing reads extracted
parasitics without crosstalk, and the limits ask for none, so that
buffering served no check. It also used SLVT buffers for 7,111 of the repair
cells, which put the share far over the specification's 25%. The worst
path, ``cfg_data`` to tile 3, went through those buffers.

Run top-place-2 (commit ecda130, on the routed tile's views) aims the
placement at sign-off without crosstalk, keeps repair off the SLVT buffers
and inverters, and gives each broadcast riser a net name apart from its
repeater's instance name, which the sign-off netlist reader had refused.
The remaining SLVT cells come from synthesis.

Not checked here: whether the broadcast loses slack to coupling. The
sign-off's timing of the routed top reads extracted parasitics without
crosstalk, so it does not check that either. Run crosstalk-1 timed the
finished top of release 3.0 with coupling counted, and it misses there.
