R11: clock trees designed for insertion delay
=============================================

Each try below changed the clock-tree stage of one level and was judged
there, on placement estimates at SS, by ``scripts/clock_tree_report.tcl``
(mean register arrival without on-chip variation, about 7 ps above the
router's routed figure) and, for power, by the TT power of the ungated
buffers, which toggle every cycle whatever the workload does. The promising
ones were routed. The cause each answered is in ``r10_clock_measure.rst``.

Tile
----

The slowest gated branches (the pair queue's entries, the home records, the
range stages, 58 gates whose registers spread over 90 um and more) set the
latency, and the builder pads every other branch to them.

========================================================= ======= =========
try                                                       mean ps ungated mW
========================================================= ======= =========
1.0 tree (LVT, x4 to x24)                                 263     2.98 (S9)
T1: fixed trunk of 4 drivers on the core's middle line,   265     --
builder for the leaves only
T2: T1 with the builder under the drivers                 233     --
T3: 8 fixed drivers in two rows, gates hung directly      277     --
gates at their registers' centroid, builder, LVT          243     --
the same with SLVT buffers                                199     1.87
gates cloned by the builder (805 gates)                   197     --
fixed drivers for the 58 wide gates                       222     --
SLVT, x6f to x12 leaves, x12 root                         206     1.62
SLVT, x6f to x16f, x24 root only (kept)                   193     1.76
========================================================= ======= =========

The fixed trunks failed for one reason: the gates crowd around the
accumulators and the pair queue, so one driver of T3 got 38 gates (230 fF,
214 ps of slew), and T1's drivers left the gates' clock pins at 157 ps.
Without the builder's balancing the skew reached 182 ps. The wide-gate
drivers were fed late by the builder and made every branch wait. Moving
the gates to their registers' centroid and the SLVT buffers gave the
largest step (263 to 199 ps); smaller leaf buffers then cut the ungated
power by a tenth and, by chance of the builder's clustering, 6 ps more.

The tile that was kept routes at 182.5 ps at SS (route stage), with +15.2
ps of setup and +10.7 ps of hold at FF after its eco stage. The 170 ps
target was missed by the three kinds of tree above (fixed trunk, fixed
drivers for the wide gates, and the builder with gates at their
centroids). What limits it is the spread of each gate's registers, which
placement sets from the data flow.

Top
---

================================================ ======= ======== ==========
try                                              regs ps tile pin ungated mW
================================================ ======= ======== ==========
1.0 tree, pin at the foot of the trunk           574     299      4.34
builder with SLVT, gates at their centroids      461     274      --
tiles on their own branch built by the builder   552     270      --
(-clk_nets), pin at the foot
pin at the inner corner of the notch             417     222      --
fixed branch, 5 stages, builder feeds its root   388     188-215  5.31
the same, near tiles padded to the far ones      412     207-214  --
buffers x4 to x16f for the register trees        381     --       4.44
LVT register trees                               408-425 --       4.1-4.3
a shared delay at the root of the register trees 401-416 --       5.4-5.6
fixed branch of 4 stages on M6 and M7            386     165-197  4.62
the same, LVT x2 to x8 and SLVT x12, x16f (kept) 372     165-197  3.99
================================================ ======= ======== ==========

Arrivals at the tree stage come from the stage's own report (mean over
the top's registers); the tile pins of the kept try are routed figures.
The tiles' own branch, built by the builder through ``-clk_nets``, left the
gated branches unbalanced (gated registers at 566 ps, ungated at 469 ps,
92 ps of port spread), as the kit notes warn. Moving the pin to the notch
corner cut 44 ps, which shows that the distance to the tiles set the
latency. The fixed branch (buffers placed by script along the trunk and
the teeth, kept from the builder by ``set_dont_touch``) was fed from the
builder's root buffer, so the tiles see the clock as early as the branch
allows. The builder balances the top's registers to the earliest tile:
padding the near tiles of tooth R1 made every register 24 to 27 ps later,
in two placements, so they stay early. The branch's stages are mostly
cell delay at 100 um spacing; four stages with 104 to 128 um between them,
routed on M6 and M7 (12 ohm/um against 19 on M5), brought the far tiles
to 189 to 197 ps routed. The register trees then needed padding more than
speed: small LVT buffers pad with less power per picosecond than SLVT
ones, and with SLVT kept for x12 and x16f the builder also reached the
tiles 14 ps sooner.

The top's 3.5 mW target for its clock buffers was missed by every list of
buffers tried (4.0 to 5.6 mW of ungated buffers alone). The padding that
the builder puts into each branch, up to 13 levels deep, is what costs;
the fixed tile branch itself takes 0.5 mW.

Port paths
----------

A partial sign-off run of the top on the try with the five-stage branch
(S14, ``slack,electrical,clocks``) gave:

::

  setup SS  scan_in[4] -> u_table.g_tooth[2].g_tile[0].index2_q[6]/SI   +25.2 ps
  setup SS  frc_ready  -> u_force.u_out_port.count[0]/D                 +29.5 ps
  hold FF   ahb_hwdata[15] -> u_host.u_ahb_slave.hold_wdata[15]/D       +15.2 ps

The flow had repaired setup to 10 ps and hold to 5 ps, so the ports
settled near those figures plus what the shorter tree gave. The top now
repairs setup on the global routes with a 35 ps margin, which only the port
paths fall under, and repairs the inputs' hold 7 ps further than the
registers', in the flow alone. A hold view of the outputs too put two hold
buffers on each ``frc_data`` bit and took 15 ps of their setup, while
sign-off had read 45 ps of hold or more on every output, so outputs keep
the registers' margin.

At global route
---------------

The kept trees against those of 1.0, at global route (the tile before its
repair there, the top after it), in ps:

========= ============== ============== ============ ============
level     setup SS, 1.0  setup SS, 1.1  hold FF, 1.0 hold FF, 1.1
========= ============== ============== ============ ============
nbf_tile  +8.1           +15.8          +3.6         -2.4
nbf_array +11.0          +24.9          +5.9         +6.9
========= ============== ============== ============ ============

The tile's hold at FF is repaired on the global routes and again on the
extracted wires, and ends at +10.5 ps in sign-off (S17).

The last stage of each level now fails on any slew, capacitance or fanout
miss in its final report, and every stage prints its counts. We saw it fail
once: the tile's eco database, timed with a 5 ps slew limit on every pin,
stopped with ``limit violations at the last stage`` (188,052 slew misses)
and exit status 1. The target check ``pins_core_clk`` now wants the pin
within 2 um of the notch's inner corner, and failed on the placed DEF of
1.0, whose pin is on the bottom edge.

What was not done
-----------------

* No placement that groups a gate's registers was tried, which is what the
  tile's latency now waits for.
* The top's register trees are the builder's, with up to 13 levels of
  ungated buffers padding to the tiles. A fixed register trunk with the
  padding shared at its root was not tried; a shared delay in front of the
  builder's trees did not reduce its padding.
