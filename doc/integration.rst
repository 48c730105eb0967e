Integrating nbf_array
=====================

The die carries four copies of ``nbf_array``, each an L-shaped hard block
with eight ``nbf_tile`` macros and twelve ``fakeram_256x128`` SRAMs inside,
and the node router of each copy sits in its notch. A copy runs on
``core_clk`` at 680 ps and on ``fab_clk`` at 2 ns for its AHB-Lite slave.
``make handoff`` collects the views (GDS, the clipped abstract LEF, DEF,
netlist, SPEF, the plain SDC of each mode, the tile's views and the sign-off
configurations).

Release 1.5
-----------

Release 1.5 lays the top out again from 1.4's RTL with mended layout
scripts (``runs/r17_top_relayout.rst``). The RTL, the registers and every
port behaviour are 1.4's, and the tile hard macro is 1.2's. Integration
must take again:

* the GDS, DEF, routed netlist and SPEF of ``nbf_array``;
* the plain SDC of both modes, whose port delays name another reference
  register for the mean clock arrival, since the tree is new;
* the clock latencies and the skew that a copy uses (Clocks and resets):
  the top's registers see ``core_clk`` later than in 1.4, as in 1.3, and
  the skew across both levels is larger than in 1.4.

What stays: the pins, their order and layers, the outline and the
``core_clk`` pin at the notch's inner corner (the top's abstract LEF is
the same bytes as in 1.1 to 1.4, ``make handoff`` in the clean run R35,
sha256 ``afb018aa``), every view of the tile, the host's registers and
every port behaviour.

Release 1.4
-----------

Release 1.4 mends the AHB slave's ``STATUS`` answer (``interface.rst``,
Registers): an access that the core completed before a short core reset
now answers 0 when the slave sees the core ready flag low, as every
``STATUS`` access does then. That changes the top's RTL, so the top is
laid out again from it. The tile hard macro is 1.2's. Integration must
take again:

* the GDS, DEF, routed netlist and SPEF of ``nbf_array``;
* the plain SDC of both modes, whose port delays name another reference
  register for the mean clock arrival, since the tree is new;
* the clock latencies and the skew that a copy uses (Clocks and resets):
  the top's registers see ``core_clk`` earlier than in 1.3, and the
  skew across both levels is smaller.

What stays: the pins, their order and layers, the outline and the
``core_clk`` pin at the notch's inner corner (the top's abstract LEF is
the same bytes as in 1.1 to 1.3, ``make nbf_array-abstract`` on R22,
sha256 ``afb018aa``), every view of the tile, the host's
registers and every other port behaviour. ``make handoff`` builds the
views from the routed top of main.

Release 1.3
-----------

Release 1.3 lays the top out again with the table read-back in its RTL
(the RTL and the registers of 1.2, unchanged) and recovers power, cells
and margin (``runs/r15_recovery.rst``). The tile hard macro is 1.2's.
Integration must take again the top's views:

* the GDS, DEF, routed netlist and SPEF of ``nbf_array``;
* the plain SDC of both modes, whose port delays name another reference
  register for the mean clock arrival, since the tree is new;
* the clock latencies: its registers saw ``core_clk`` at 387.5 ps at SS
  (S36), and a copy used 65.3 ps of skew across both levels (R21).

What stays: the pins, their order and layers, the outline and the
``core_clk`` pin at the notch's inner corner (the top's abstract LEF is
the same bytes as 1.2's and 1.1's, ``make nbf_array-abstract`` on R20, sha256 ``afb018aa``),
every view of the tile, and the host's registers (``interface.rst``),
``TABLE_SEL`` included. At ``3fa224f``, ``make handoff`` builds the views
of 1.3.

Release 1.2
-----------

Release 1.2 adds host read-back of every table SRAM, as an ECO on the
routed 1.1 top (its plan is ``doc/eco1_table_readback.rst`` of commit
``3be2817``). The tile hard macro, the
pins, their order, the outline and the place of every 1.1 cell are those
of 1.1. Integration must take again the top's views, which ``make handoff``
now builds from the ECO top:

* the GDS, DEF, routed netlist and SPEF of ``nbf_array``;
* nothing else: the abstract LEF and the plain SDC of both modes are byte
  for byte those of 1.1, and the tile's views do not change (``make
  handoff`` and ``make handoff-1.1`` of commit ``3be2817`` on the
  databases of the clean run R14, whose manifests give the same digests for them). The top has no
  timing view of its own; it is timed from its netlist, SPEF and SDC.

The top's SPEF grows from 51.8 to 134.3 MB, since the ECO's layout stage
writes it from a full extraction with the kit's rules, where the 1.1
flow's last stage writes the extraction that it times with; the GDS grows from 293.1 to 299.7 MB and the DEF from 250.3 to
255.3 MB (R14).

The host's software gains one register (``interface.rst``, Registers):

========== ========= ==== ===================================================
address    name      type fields
========== ========= ==== ===================================================
0x010      TABLE_SEL RW   [2:0] table SRAM that a table read returns (0 to
                          7, reset 0); bits [31:3] read 0
========== ========= ==== ===================================================

Software that never writes ``TABLE_SEL`` reads table SRAM 0, as in 1.1. To
check the eight copies, write the table, then for each k write k to
``TABLE_SEL`` and read back every word; a copy whose word differs feeds
tile k with wrong coefficients. After a core or fab reset, read or write
``TABLE_SEL`` again before the next table read. The views of 1.2 and 1.1
are built by ``make handoff`` on a checkout of ``3be2817`` (1.2, with
``make handoff-1.1`` for 1.1 beside it) or of ``95b7468`` (1.1).

Release 1.1
-----------

Release 1.1 re-hardens both levels with clock trees designed for insertion
delay, and keeps the RTL, the outline, the port budgets and the supply
pins of 1.0. Integration must take again:

* every view of both levels (``make handoff``): GDS, the abstract LEF and
  the Liberty views at SS, TT and FF of the tile, whose insertion delay fell
  from 250.5 to 181.5 ps at SS, and the GDS, abstract LEF, DEF, netlist,
  SPEF and SDC of the top;
* the ``core_clk`` pin, which moved from the bottom edge to the notch's
  inner corner (Pins, and Clocks and resets, below);
* the clock latencies at which the router's and the AHB master's port
  registers must be clocked (Clocks and resets);
* the power figures, which now count each SRAM at 5.0 mW (Power and IR
  drop).

Outline and placement
---------------------

The outline is frozen with the RTL. Figures are in um, in R0.

=================== ====================================================
item                value
=================== ====================================================
bounding box        632.178 x 410.670
notch               x 311.040 to 632.178, y 205.470 to 410.670 (321.138 x
                    205.200), upper right
area                193,719 um2
core edge           1.08 inside every edge, the notch edges included
rows and sites      0.27 rows, 0.054 sites, horizontal
=================== ====================================================

A copy may be mirrored but not rotated, since cell rows and poly keep one
direction across the die. The legal orientations are R0, MY, MX and R180
(both mirrors at once), which put the notch at the upper right, upper left,
lower right and lower left. R90, R270 and their mirrors are not legal.

The notch lies outside the block, whose die is a polygon, so no row, cell
or supply strap enters it. The ``imp_`` and ``frc_`` pins touch the notch
edges on M4 and M5. The notch carries an obstruction on every layer, and
the two on M4 and M5 take no spacing of their own, so that these pins can
sit on the edge. The node router's layout must therefore keep the M4 and M5
rule spacing to the notch edges itself, except where it joins the pins.

The abstract LEF has the bounding box as its ``SIZE`` and marks the L with
two ``LAYER OVERLAP`` rectangles under ``OBS``. Its obstructions cover every
layer that the block uses over the whole L and stop at the notch, so the
notch is free and no chip wiring crosses a copy. The kit's
``asap7_tech_1x_201209.lef`` has its ``OVERLAP`` layer commented out, so a
reader must be given a tech LEF with that layer enabled.

Pins
----

Pins are 0.024 x 0.5 um, centred on the M4 and M5 tracks (offset 0.012 um,
pitch 0.048 um), and run in bus order from the lower or left end of their
edge. Positions are pin centres along the edge, in R0.

================= ===================================== ===== ===== ====================
edge              pins                                  layer count along the edge
================= ===================================== ===== ===== ====================
notch, vertical   ``imp_data[127:0]``, ``imp_valid``,   M4    132   y 208.236 to 407.916
(x 311.040)       ``imp_last``, ``imp_empty``,
                  ``imp_ready``
notch, horizontal ``frc_valid``, ``frc_ready``,         M5    118   x 313.548 to 432.540
(y 205.470)       ``frc_data[115:0]``
bottom (y 0)      ``hld_valid``, ``hld_ready``,         M5    130   x 179.868 to 214.668
                  ``hld_data[127:0]``
bottom (y 0)      ``scan_in[16:0]``, ``scan_en``,       M5    37    x 252.732 to 286.860
                  ``core_rst_n``, ``scan_mode``,
                  ``scan_out[16:0]``
notch corner      ``core_clk``                          M4    1     y 206.460
(x 311.040)
left (x 0)        ``fab_clk``, ``fab_rst_n``, ``ahb_*`` M4    89    y 185.004 to 225.516
whole L           ``VDD``, ``VSS``, 1.9 um straps       M9    105   every 6 um per rail
                                                              each
================= ===================================== ===== ===== ====================

Port budgets are the time outside the block, for inputs and outputs alike.
They count from the ``core_clk`` or ``fab_clk`` edge at the block's register
nearest the mean clock arrival (the SDC's reference pin), not from the clock
pin. The minimum delay outside is 0 on every port. Every input is driven by
a ``BUFx4_ASAP7_75t_L``, and every output drives the load below.

============================================ ======== =========== ========== =========
ports                                        clock    func (ps)   shift (ns) load (fF)
============================================ ======== =========== ========== =========
``imp_*``                                    core_clk 270         4          5
``hld_*``                                    core_clk 305         4          5
``frc_*``                                    core_clk 340         4          10
``core_rst_n``, ``scan_en``, ``scan_mode``,  core_clk 340         4          5
``scan_in[15:0]``, ``scan_out[15:0]``
``ahb_*``, ``fab_rst_n``                     fab_clk  900         4          5
``scan_in[16]``, ``scan_out[16]``            fab_clk  340         4          5
============================================ ======== =========== ========== =========

Both sign-off modes use a setup uncertainty of 20 ps, a hold uncertainty of 8 ps and
5% on-chip variation. Paths between the two clocks are bounded to 680 ps of
data delay and are not checked for hold.

The ports are registered next to their pins:

* ``imp_*`` and ``hld_*`` enter a two-entry port register each, and their
  readies come from a register.
* ``frc_valid`` and ``frc_data`` come from the force port's two-entry output
  register, and ``frc_ready`` moves only its pointers and count.
* The AHB inputs go to the slave's address-phase registers, and its outputs
  come from its response registers.
* Both resets are registered at their pins, and ``scan_in[15:0]`` and
  ``scan_out[15:0]`` meet head and tail flops near the scan pins.
* ``scan_en`` and ``scan_mode`` are not registered, since they must reach
  every scan flop and clock gate of both levels in the cycle they change.

Clocks and resets
-----------------

From release 1.1, ``core_clk`` enters on M4 on the notch's vertical edge,
0.99 um above its inner corner, where it entered on the bottom edge at the
foot of the SRAM trunk (x 269.340) before. The corner is 368 um
(Manhattan) from the farthest tile pin, against 521 um from the old pin,
and the tiles' distance set the latency of every register (runs R10 and
R11). The block's obstructions cover the L, so the chip's ``core_clk``
reaches the pin through the router's area in the notch: the router's
layout must bring it to the corner on M4, keeping a track free for it, and
clock its own ``imp_`` and ``frc_`` port registers from there.

Inside, a fixed branch of four buffers takes ``core_clk`` from the pin to
the eight tile pins, and the top's registers are balanced to the tiles'
registers behind them. ``fab_clk`` enters on the left edge (y 185.004) next
to the AHB slave, as before. The two clocks are asynchronous.

=============================== =========== ===========
figure (ps)                     1.5, SS     1.5, FF
=============================== =========== ===========
``core_clk`` mean arrival at    387.6       255.1
the top's registers
insertion delay of the tile     181.5       117.8
(from its pin)
``core_clk`` skew in the top    27.7        --
``fab_clk`` mean arrival at     66.5        42.5
its 105 registers
``core_clk`` skew, both levels  63.6        48.1
(own flat timing)
=============================== =========== ===========

The top's figures come from the clean run R35 of release 1.5 (the
sign-off run S47 and the own flat timing), and the tile's from S17, since
the tile has not changed since 1.1.

The chip's tree must reach the ``core_clk`` pins of the four copies with
matched latency. The skew of ``core_clk`` across both levels is held to
120 ps, of which a copy keeps 70 ps and uses 63.6 ps at SS, so at least
50 ps remain for the difference between the copies' pins. Since the port
budgets count from the mean arrival, the node router's registers on the
``imp_`` and ``frc_`` ports must see ``core_clk`` 387.6 ps (SS) and
255.1 ps (FF) after the copy's pin, and the AHB master's registers must
see ``fab_clk`` 66.5 ps (SS) and 42.5 ps (FF) after it.

Both resets are active low and synchronous, so each clock must run while
its reset is held. A reset of one clock domain alone does this at the
ports:

* ``core_rst_n`` alone clears the core and its registers (``CTRL``,
  ``CUTOFF``, ``INV_RC2``) and drops every ready and valid, and SRAM contents
  are kept, so the tables survive. ``imp_ready`` and ``hld_ready`` stay low
  until software sets ``CTRL.enable`` again. The AHB slave answers ERROR to
  core accesses until the core's ready flag is set, 8 ``core_clk`` cycles
  after the reset ends, and aborts an outstanding request with ERROR.
* ``fab_rst_n`` alone returns the slave to idle while the core keeps
  running and completes any request it has taken. The slave keeps
  ``ahb_hreadyout`` high in reset and captures an access in the first cycle
  after it. The data phase of an access waits until a hold-off of 16
  ``fab_clk`` cycles has passed, which assumes a ``fab_clk`` period below
  about 6 ns.

Scan
----

The top has 17 chains. Chains 0 to 15 run on ``core_clk`` from
``scan_in[k]`` through a head flop, a slice of the top's flops, two chains
of one tile and a tail flop to ``scan_out[k]``. Chain 16 holds the 105
``fab_clk`` flops. No chain mixes clocks. The scan flops are ASAP7 SDFH,
which have only QN, so the chains invert, and a test program must take
each chain's inversion from a trace of the netlist.

The tile's chains 0 to 3 hold 3116, 3116, 3116 and 3117 flops, and each top
chain adds 631 or 632 of the top's flops. Lengths are in flops.

==== ============================ ============================
tile through tile chains 0 and 1  through tile chains 2 and 3
==== ============================ ============================
0    chain 11, 6864               chain 12, 6864
1    chain 6, 6863                chain 7, 6865
2    chain 4, 6864                chain 5, 6865
3    chain 0, 6863                chain 1, 6865
4    chain 8, 6864                chain 9, 6864
5    chain 13, 6864               chain 14, 6865
6    chain 2, 6864                chain 3, 6864
7    chain 10, 6864               chain 15, 6865
==== ============================ ============================

Shift is timed with both clocks at 10 ns, ``scan_en`` and ``scan_mode`` at 1
and 4 ns outside the block at every port, so one load of the longest chain
takes 6865 cycles (68.65 us). The functional mode holds both at 0. Neither
mode times their change, so the chip must let them settle before shift or
capture starts.

Power and IR drop
-----------------

A copy has one supply, ``VDD`` and ``VSS``, and its supply pins are the M9
straps of the top grid:

* M8 and M9 straps are 1.9 um wide at a 6 um pitch per rail, ``VDD`` and
  ``VSS`` alternating every 3 um, and carry nothing else.
* M6 and M7 straps at a 5.4 um pitch reach the tiles' M5 straps and, through
  M5 straps over the SRAMs, their M4 supply pins.
* The die's bumps feed the grid, one per rail every 50 um both ways, at
  x = 12.5 + 50i (``VDD``) and 37.5 + 50i (``VSS``) and y = 25 + 50j in
  block coordinates. A bump feeds its rail's M9 straps under its 16 um pad.
  The 76 ``VDD`` and 72 ``VSS`` pads that lie wholly on the block give 200
  and 192 feed points (``signoff/nbf_array.bumps.toml``).

Static IR drop is shared out as 0.5% inside the tile and 2.5% in the top.
The drops of the two levels add, so each rail stays within 3%. The figures
hold for the bump grid's phase above, and a copy placed or mirrored so that
the bumps fall elsewhere on it must be judged again.

==================================== ======== =============== =============== ===============
figure                               limit    1.0 (S9, S10)   1.1 (S17, S18)  1.5 (S46, S47)
==================================== ======== =============== =============== ===============
IR drop in the tile                  0.5%     0.09%           0.10%           0.10%
IR drop in the top, from the bumps   2.5%     1.24%           2.27%           1.80%
both levels together                 3%       1.33%           2.37%           1.90%
==================================== ======== =============== =============== ===============

Power at TT on the workload, one copy, by part:

==================================== =============== =============== ===============
part                                 1.0 (S9, S10)   1.1 (S17, S18)  1.5 (S46, S47)
==================================== =============== =============== ===============
eight tiles                          66.5            56.0            56.0
of them clock buffers                29.4            19.2            19.2
twelve SRAMs, as counted             109.2           60.0            60.0
the top's own cells                  10.7            10.4            11.5
of them clock buffers                5.0             4.54            5.58
one copy                             186.4           126.4           127.5
four copies                          745.4           505.5           510.1
==================================== =============== =============== ===============

Figures are in mW. The kit's SRAM view carries a clock-pin energy that
comes to 4.09 to 4.10 mW for each SRAM on the workload, and the sign-off
configuration adds a fixed figure for each instance of the SRAM's master.
In 1.0 that was 5 mW, so each SRAM counted about 9.1 mW, not the 5 mW that
the 1.0 notes claimed. From 1.1 the figure is 0.9 mW, so each SRAM counts
5.0 mW: the specification's figure for a table SRAM, and 1 mW above its
4 mW for each of the four buffer SRAMs, which overstates the copy by 4 mW.
The tile's IR drop rests on the tile's own cells alone. The top's power
and IR drop rest on these SRAM figures and are estimates; the 1.0 drop of
1.24% rested on the 9.1 mW count.

What was not checked
--------------------

* The kit ships no SRAM layout, so the top's GDS has empty SRAM cells.
  Sign-off traces them as black boxes at their LEF pins.
* The SRAM views are typical only, and their power is a clock-pin energy
  with no read or write figure. Paths into the SRAMs are timed on the
  typical view with twice the usual derate (10%).
* The kit has no LVS deck. Sign-off LVS holds each cell's layout to its
  library's and traces the GDS's metal and vias to every pin, supplies
  included, and extracts no device.
* The kit's tech LEF has no antenna rules, and the antenna check was not
  applicable in S9 and S10.
* The tightest paths are still the port paths at the top: +26.8 ps
  of setup at SS from ``frc_ready`` into the force port's count register,
  and +16.1 ps of hold at FF from ``ahb_hwdata`` into the AHB slave (S18).
  The shorter tree narrows the on-chip variation's window at every port
  register from about 56 ps to about 37 ps, but the budgets above still
  leave the chip no slack to borrow.
* The kit's SRAM model ORs each write into the stored word and starts
  unknown, so a chip simulation must clear every SRAM at time 0 before
  the tables are written.
