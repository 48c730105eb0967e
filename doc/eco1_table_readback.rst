ECO 1: table read-back
======================

Release 1.2 lets the host read back each of the eight table SRAMs through a
new register, ``TABLE_SEL`` at 0x010 (``interface.rst``, Registers). It is
made as an ECO on the routed and repaired 1.1 top. The tile hard macro, the
1.1 RTL, bench, constraints and flow scripts do not change, and ``make``
still builds the 1.1 databases of both levels. This note is the ECO's plan.

The change
----------

The RTL change is ``eco/eco1_table_readback/rtl.patch``, in five files of
the top:

* the AHB slave maps 0x010 as well as 0x000 to 0x00C;
* the register block holds ``tbl_select[2:0]`` (reset 0 by the core reset,
  written at any time), reads it back at 0x010, and no longer takes a write
  to 0x010 as one to ``CTRL``;
* the host interface and the top pass the select to the table spine;
* the table spine enables only the selected SRAM for a host read and takes
  the host read register's data from an eight-way multiplexer of the SRAM
  outputs, in place of SRAM 0 alone.

The read still takes one cycle from the SRAM read to the host read register
(``specification.rst``, Top level). The bench's new runs are in
``eco/eco1_table_readback/bench.patch``, applied to a copy of the locked
bench.

``make nbf_array_eco1-src`` copies ``rtl/`` and ``tb/`` into
``build/nbf_array_eco1/src`` and applies both patches, and everything of the
ECO reads that copy.

Method
------

No tool computes a functional patch, so the ECO is built from two
synthesized netlists of the top, 1.1's and the patched RTL's, made by the
same synthesis script.

* ``scripts/eco_cones.py`` compares, for every register input, clock gate
  enable and macro input pin, the logic cone back to registers, macros and
  ports. Buffers, inverter pairs and drive strengths are left out of the
  comparison. A cone whose structure differs is compared further on 262,144
  random input patterns, partly biased to 0 and 1. A cone that differs
  there has changed. Inside the three changed modules (slave, register
  block, table spine) every cone that synthesis built differently is taken
  as well, because a change behind one address in a thousand can be missed
  by random patterns.
* ``eco/eco1_table_readback/layout.tcl`` opens the routed 1.1 top, locks
  every cell, builds the changed cones of the new netlist (cells and nets
  named ``eco1_*``), reconnects the changed register inputs and macro pins
  to them, and removes whatever then drives nothing. The new flops are scan
  flops. Each hangs from the ungated leaf of the nearest 1.1 flop of
  ``core_clk`` and takes that flop's branch of the scan enable, and the
  three are stitched into that flop's chain just ahead of it.
* New cells start at the mean of the pins they connect to and are legalized
  with every 1.1 cell locked. The nets whose pins changed lose their wires
  and are routed again. Repair may only size new cells and buffer new or
  reconnected nets, to the flow's margins (setup 35 ps, hold 5 ps, inputs'
  hold 7 ps more) on the global routes and again on extracted wires, each
  followed by detailed routing, fill and supply connection.

The final netlist is proved equal to the patched RTL (``make
nbf_array_eco1-equiv``) and to the netlist that synthesis made of it
(``make nbf_array_eco1-equiv-synth``), and sign-off proves it against both
as well (checks ``rtl`` and ``equiv``). ``make nbf_array_eco1-read-path``
times the read path from each table SRAM.

Plan and goals
--------------

========================== ========== ====================================
figure                     goal       from
========================== ========== ====================================
cells added                at most    1,357 cells of the new cones and the
                           5,500      three flops (cone report), and
                                      buffers on the 1,024 read nets from
                                      the SRAMs, 150 to 350 um long, at
                                      about one every 80 um
cells removed              at most    old cones of the 442 changed register
                           1,000      inputs and macro pins
cells moved                0          every 1.1 cell is locked
cells resized              0          every 1.1 cell is left alone by repair
nets rerouted              at most    every net whose pins change, with the
                           9,000      repair's nets
========================== ========== ====================================

The goals stand in ``signoff/nbf_array_eco1.toml``. The ``[frozen]`` table
(``signoff/nbf_array_eco1.frozen.toml``, written by ``make
nbf_array_eco1-frozen``) keeps the pins, their order, the outline, the place
of every 1.1 cell and the clock tree, and lists the three added flops and
each removed cell.

The read path
-------------

The host read register is a 1.1 register and stays where 1.1 placed it,
at about (183, 69) um. The farthest table SRAM's output pins are about
290 um from it. At SS the path has 680 ps less 20 ps of uncertainty, about
30 ps of setup and 5% of the clock arrivals (about 36 ps), so 594 ps. The
SRAM's clock-to-output takes 218 ps and the multiplexer three gate levels
of about 30 ps, which leaves about 290 ps for the wire. 290 um of buffered
wire takes about 90 ps at SS (0.3 ps/um), so the path fits in one cycle and
no stage is added.
