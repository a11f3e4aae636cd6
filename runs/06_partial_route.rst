06: Clock trees, routing and GDS on the partial design
======================================================

The stages after placement (``make route gds views``, ``mk/route.mk``) were first built on the
placed partial design of run 02 (21,351 cells, eight banks and both ULPI FIFOs). It routed with
no violation and gave a sealed and filled GDS, so every stage script ran once end to end before
the whole design was placed.

.. image:: 06_partial_routed.png

Clock trees
-----------

The tree builder was tried with and without a buffer distance and a buffer list, with clusters of
8 sinks (the cells' fanout limit). A distance of 151 um, the least that the tool takes, gave a
tree of 36 levels on core_clk with 4.0 to 5.1 ns of latency. Larger distances only made the
trees later, so the flow leaves the distance to the tool (``CTS_BUFFER_DISTANCE=0``) and lets it
pick buffers and inverters.

.. list-table::
   :header-rows: 1

   * - distance
     - buffers
     - core_clk latency
     - core_clk skew
     - func_slow setup after repair
   * - 151 um
     - all
     - 4.02 to 5.10 ns
     - 1.07 ns
     - not repaired
   * - 200 um
     - buf_2 to buf_16
     - 2.72 to 4.35 ns
     - 1.63 ns
     - -0.025 (core paths)
   * - 200 um
     - all
     - 2.01 to 2.95 ns
     - 0.94 ns
     - met on core paths
   * - none
     - all
     - 1.86 to 2.84 ns
     - 0.98 ns
     - met on core paths

The skew is mostly the clock gates of the SRAM read data, which the tool reaches up to 1.2 ns
before the last register on purpose.

Removing every ``rebuffer`` cell after setup repair took 2,900 buffers out, most of them from
placement, and left core_clk 3 ns short. Only runs of four or more rebuffer cells in series on a
path that still fails are now removed; there were none.

ULPI port branch
----------------

With the tool's tree the ULPI outputs missed by 0.82 ns: the port flops sat 1.35 ns after the
pad. Moving the 41 port flops (data, enables, stp and the registers that read dir and nxt) onto
buffers of 8 driven straight from the pad left -0.40 ns, because the pad drove a long wire into
six buffers with a 0.73 ns edge. A buf_16 beside the pad's pin in front of them gave -0.125 ns,
and the stronger flop (sdfrbpq_2) on the pads' data and enables +0.096 ns before routing.

The east pads are spread over the whole side, so ulpi_data[7] is 1.3 mm from the ulpi_clk pad
and its flop gets the clock at 0.70 ns. Placing the branch's root further from the pad only made
it later (-0.16, -0.20 and -0.26 ns at a quarter, half and three quarters of the way).

SRAM clocks
-----------

Each SRAM's clock gate is moved up its tree, one level at a time, until the clock pin is at least
0.4 ns ahead of the mean of the registers that drive its inputs. On this design the banks came
out 0.44 to 0.85 ns ahead after three or four levels. Hold into the SRAMs then met at both corners
with 718 hold buffers after the tree and 806 more at global routing, 3.7% of the cell area.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - func_slow setup
     - func_fast hold
     - ULPI out
   * - clock tree and repair
     - 24 to 53 s
     - -3.668
     - 0.100
     - 0.095
   * - global route and repair
     - 30 to 58 s
     - -3.558
     - -0.025
     - 0.095
   * - detailed route (0 violations)
     - 231 to 331 s
     -
     -
     -
   * - extracted
     - 7 s
     - -3.575
     - 0.049
     - -0.025
   * - GDS, seal ring and fill
     - 242 s
     -
     -
     -

The worst setup path in func is a scan input into a chain head (hb_data[7] to a bank register's
scan pin), which the constraints bound to one core_clk period from hb_clk on top of its 9 ns
input delay; every other path meets. After extraction the ULPI output loses 0.12 ns, because
the extraction adds 1.5 pF on each pad's own pin shape to the 5 pF board load.

Fill
----

The kit's fill script took 3 minutes for metal with ``no_activ``, but its 1 um squares at 1.5 to
2 um spacing left 800 um windows of Metal1 to Metal5 under 25% (MnFil.h) in the sparse middle
of the core. The flow now fills Activ and GatPoly outside every cell outline itself (Activ
36.1%, GatPoly 15.5% after fill), and Metal1 to Metal5 in 100 um tiles that are under 45%; only
the TopMetal fill is the kit's. With a 32% tile target the metal fill missed the global 35% on
Metal1 and Metal2 (33.0% and 33.7%).

Not checked here: the kit's full DRC and LVS, and the sign-off timing of the partial design.
The picture was drawn by OpenROAD (``flow/picture.tcl``) from the routed DEF and reduced to 16
colours by ImageMagick.
