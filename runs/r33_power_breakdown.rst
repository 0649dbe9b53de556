===============================================================================
r33: where release 1.0.1's power goes, and the ideas tried at the clock tree
===============================================================================

The sign-off command gives release 1.0.1's block 178.3 mW at typical: the top's own instances 12.4 mW (SRAMs
0.9 mW among them) and four tiles at 41.47 mW each from the tile's own power run. The breakdown below reads each
run's power/instances.tsv and activity/activity.tcl (the in-tree build of run r31's commit, whose databases equal
run r31's) with flow/power/breakdown.py. The full tables are runs/r33/tile_1.0.1_breakdown.txt and
runs/r33/top_1.0.1_breakdown.txt.

Breakdown
=========

Tile, 41.47 mW:

.. code-block:: text

   class                              cells internal switching total mW  share
   clock tree buffers                  1637    6.572    4.223   10.796  26.0%
   clock gates                          116    0.440    0.035    0.475   1.1%
   flops, clock pin every cycle        1443   11.461    1.250   12.712  30.7%
   flops, gated clock                  3638    7.692    0.113    7.808  18.8%
   combinational                      14520    2.224    3.577    5.803  14.0%
   repair buffers                      3405    0.661    3.123    3.784   9.1%
   hold buffers                          64    0.079    0.010    0.089   0.2%

   clock tree part, cell                      cells total mW
   ungated part, sg13g2_buf_8                   493    8.382
   gated part, sg13g2_buf_8                     901    2.295

Top, 12.43 mW of its own:

.. code-block:: text

   clock tree buffers                  1202    2.639    2.031    4.671  37.6%
   clock gates                           75    0.182    0.009    0.191   1.5%
   flops, clock pin every cycle         274    1.663    0.064    1.728  13.9%
   flops, gated clock                  2228    0.915    0.022    0.939   7.6%
   combinational                       5076    1.862    1.413    3.276  26.4%
   SRAMs                                  6    0.884    0.001    0.886   7.1%

- Every clock buffer of both trees is ``sg13g2_buf_8`` (a few ``buf_16`` at the top): the tree builder picks its
  sink buffer by the trunk's load. The 493 buffers that the tile's clock reaches without a gate take 8.4 mW, about
  17 uW each, against 2.5 uW for a buffer behind a gate.
- The 116 clock gates of the tile pass a median 0.22 of the clock's edges. The 1443 flops on the ungated tree cost
  8.8 uW each and the 3638 gated flops 2.1 uW.
- Of the ungated flops, 269 in 15 registers change their output in fewer than 1% of cycles (1.66 mW). The largest
  are each lane's copies of the top's settings (146 flops, 0.91 mW) and the tag pipelines ``valid`` and ``line``
  (56 flops, 0.33 mW). The neighbour exchange outputs (60 flops) are among them but keep their clock, because their
  latency is held within 50 ps at the tile's edges.
- The 896 trim flops take 2.53 mW although their gates open at 0.001 of the clock edges: the tile bench drives a
  new random word on ``trim_data`` and ``trim_addr`` in every idle cycle. A run with that fan-out held still gives
  38.45 mW. In the block the trim loader moves the bus only while it loads, so that share is the bench's and not the
  chip's (design review, item L1), and no change was made for it.
- At the top, the 192 ungated clock buffers take 3.7 mW; its low-activity ungated flops add up to 0.95 mW over many
  small registers.

The clock tree at the tile's placement
======================================

Ideas were judged on release 1.0's placed tile (build/dpp_tile/3_place.odb): the tile's clock tree stage with
other settings, then the power of that database with placement parasitics and release 1.0.1's activity (the
release's own tree reads 42.30 mW this way against 41.47 mW signed off). Latency is the mean of early and late
arrival at the slow corner, as the stage's report gives it. Cell area is after the stage's timing repair; the
window of 57 to 58% of the 913,955 um2 core is 520,954 to 530,094 um2.

.. code-block:: text

   tree                                                  latency ns           cell area  hold    power
                                                         min    mean   max    um2        bufs    mW
   release settings (clusters of 8 within 60 um)         1.615  1.762  1.889  524,144     54     42.30
   sink buffers chosen by load (derate 1.0)              1.795  2.060  2.349  514,794    400     38.71
   as above, clusters within 100 um, no dummy loads      1.831  2.131  2.576  504,906    151     36.60
   buf_8 trunk, sink buffers by load, 100 um clusters    1.604  1.788  1.943  514,339     57     38.08
   buf_8 only, 100 um clusters, no dummy loads           1.603  1.731  1.915  518,541     59     40.17
   release tree, ungated buffers sized, 3,300 um2 cap    1.606  1.770  1.889  520,669     43     40.20
   release tree, buffers sized down to buf_4 only        1.654  1.821  1.941  520,608     39     40.10
   release tree, sized with a 6,000 um2 cap              1.643  1.834  1.948  517,886     38     39.16

- Smaller clock buffers save what the breakdown promised, up to 5.7 mW, but every tree that saves more than about
  2 mW gives up 6,000 to 19,000 um2 of cells and leaves the tile's utilization window, and the trees that the
  builder sizes itself also spread the latency to 0.55 to 0.75 ns.
- Sizing the release's tree after it is built keeps its latency spread (0.27 to 0.31 ns), and the saving follows
  the area given up at about 0.5 uW per um2. The window leaves about 3,300 um2 to give, about 2.1 mW a tile.
- The latest register may not pass about 2.05 ns at the slow corner: beside release 1.0.1's top, whose earliest
  register sees the clock at 3.36 ns and whose tree reaches each tile's clock pin after about 2.0 ns (flat timing
  of run r32), a later tile register breaks the block's 0.7 ns skew target.

What was chosen
===============

Release 1.0.2 (eco/low_power/) takes the clock from each lane's setting copies and tag pipelines whenever their
input equals their content (design review, items L1 to L3), which removes their clock power and adds about
3,500 um2 of comparators and four gates a tile. The clock tree stage keeps the release's settings, takes out the
delay buffers that the builder puts in front of the clock gates where no register falls below 1.6 ns, and then
sizes the buffers down, the ungated tree first, up to the area that keeps the routed tile at 57.15% or more. The
top is release 1.0.1's routed top with the new tile. The run records that follow give the result.
