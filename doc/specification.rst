SITATUNGA-NBF specification
===========================

SITATUNGA-NBF is the non-bonded pair-force array of the molecular-dynamics
ASIC. It holds 64 home atoms, streams imported atoms past them at one atom per
cycle, computes the pair force for every pair that matches, and sums it into
the home atom's own accumulators. The die carries four copies of the array,
and the node router sits in the array's notch.

The array is hardened on ASAP7 at 680 ps (1.47 GHz at SS, 0.63 V, 100 C) as
two levels:

======== ============== ========= ====================== ===================
level    module         instances cell estimate           macros
======== ============== ========= ====================== ===================
tile     ``nbf_tile``   8         38,000                 none
top      ``nbf_array``  1         28,000 plus 8,000 hold 8 tiles, 12
                                  buffers                ``fakeram_256x128``
======== ============== ========= ====================== ===================

The sizing parameter is ``NUM_TILES`` on ``nbf_array``: planned 8, accepted 5
to 8. Table SRAMs and the peak pair rate follow it. Ports, registers and the
ordering rules at every shared resource are in ``interface.rst``.

Clocks, resets and modes
------------------------

============== ======== =====================================================
name           kind     notes
============== ======== =====================================================
``core_clk``   clock    680 ps in ``func``; setup uncertainty 20 ps, hold 8 ps
``fab_clk``    clock    2 ns in ``func``, AHB-Lite only, asynchronous to
                        ``core_clk``
``core_rst_n`` reset    active low, synchronous to ``core_clk``
``fab_rst_n``  reset    active low, synchronous to ``fab_clk`` (HRESETn)
``func``       mode     ``scan_en`` = 0, ``scan_mode`` = 0
``shift``      mode     both clocks at 10 ns, ``scan_en`` = 1,
                        ``scan_mode`` = 1
============== ======== =====================================================

Every register has a synchronous reset or none. Datapath registers have none.
Clock gates, synchronizers and SRAMs sit behind the wrappers ``clock_gate``,
``sync_2ff`` and ``sram_256x128``, and every clock gate takes ``scan_mode`` on
its test enable.

Job flow
--------

A job is one home set of 64 atoms and the import stream that runs past it.
Jobs are numbered from 0 after a core reset. Job N uses the N-th home set
written at the home load port, the N-th import job at the import port, and
tile bank N mod 2. Its 64 force records are the N-th group of 64 at the force
port, in tile and slot order (tile 0 slot 0 first).

Each tile keeps two banks of its 8 home slots (record, mask and three
accumulators), so that one job computes in one bank while the other is
unloaded and reloaded. The import stream then does not pause between jobs.

1. Home load. The home load port writes 128 words per set (record, then
   exclusion mask, for each of the 64 atoms) into the home buffer, which holds
   two sets. Atom k goes to tile k div 8, slot k mod 8.
2. Bank load. The home loader sends set N over the home bus into bank N mod 2
   of every tile, once that bank has been unloaded for job N-2. Writing a
   slot's record clears that slot's three accumulators in that bank.
3. Import. Atoms are written into the two import buffers in turn. A buffer
   holds atoms of consecutive jobs, each entry with its own end-of-job and
   empty bits. The streamer reads one entry per cycle and broadcasts it to
   every match unit. When its buffer is drained and the other buffer holds any
   entry, the buffers swap, with no bubble. The streamer starts job N only
   once bank N mod 2 holds set N. The last entry of a job carries the
   end-of-job flag. An empty job is a single entry that carries the flag and
   no atom, and it is broadcast as the flag alone.
4. Match. In each tile, 8 match units test the atom against the 8 home atoms
   of the current bank: exclusion first, then a coarse cutoff on each wrapped
   axis difference. An atom with any match enters the pair queue once, with an
   8-bit match mask and its bank. Each tile switches its current bank as the
   end-of-job flag passes its match stage.
5. Force. The queue issues one pair per cycle, one mask bit at a time, lowest
   slot first, into the force pipeline. The result adds into the slot's
   accumulators in the pair's bank. Every accumulator has its own adder, so
   every slot can take a result in every cycle.
6. Done and unload. A tile raises ``done[b]`` once the end-of-job flag of bank
   b has passed its match stage and the last pair of that bank has been
   accumulated. The level holds until the bank is loaded again. The unloader
   takes jobs strictly in order: it waits for ``done[N mod 2]`` from every
   tile, reads the 64 accumulator triples of that bank into the force buffer,
   and then frees the bank for the loader. The force buffer drains through the
   force port.

The import rate is one atom per cycle while no pair queue is full, also
across job boundaries, as long as a job is longer than the unload and reload
of the other bank (about 260 cycles, below). The peak is one pair force per
cycle per tile, 8 per cycle in all.

Formats
-------

Atom record
~~~~~~~~~~~

========= ======= =========================================================
bits      field   meaning
========= ======= =========================================================
[23:0]    x       position, unsigned, wrapping (the box is 2^24 units)
[47:24]   y       position
[71:48]   z       position
[83:72]   q       charge, signed
[95:84]   a       Lennard-Jones repulsion factor, unsigned
[107:96]  b       Lennard-Jones dispersion factor, unsigned
[127:108] tag     group in [19:5], member in [4:0]
========= ======= =========================================================

Positions wrap, so the wrapped difference of two positions is the minimum
image. A home atom also has a 32-bit exclusion mask.

Units are chosen by software so that the cutoff is at most 65,535 position
units and round(2^47 / rc^2) fits the 16 bits of ``INV_RC2`` (a cutoff of
46,342 units or more). A cutoff of 1.2 nm at 60,000 units gives 0.02 pm a unit and a box of
335 nm.

Match
~~~~~

For home atom i and imported atom j:

- Tag distance: t = (tag_j - tag_i) mod 2^20, read as a signed 20-bit value.
  The pair is excluded when t lies in -16 to 15 and bit t + 16 of home atom
  i's mask is set. Software sets bit 16 for the atom itself. Bonded partners
  numbered near each other are excluded across group boundaries; pairs more
  than 16 tags apart cannot be excluded here.
- Wrapped difference, for each axis: d = (p_i - p_j) mod 2^24, read as a
  signed 24-bit value (home minus imported).
- Coarse cutoff: \|d\| <= ``CUTOFF`` on all three axes, with \|d\| taken as
  a 24-bit unsigned magnitude (\|-2^23\| = 2^23).
- The pair matches when it is not excluded and passes the coarse cutoff.

Force
~~~~~

Every matched pair goes through the same fixed-point steps. Shifts marked
``>>>`` are arithmetic (floor); ``[h:l]`` selects bits of a two's-complement
value.

=== ========================================================= ============
no. step                                                      width
=== ========================================================= ============
1   d = wrapped difference per axis; it fits 17 bits signed    17 s
    since \|d\| <= ``CUTOFF`` <= 65,535
2   m = \|d\| per axis                                         16 u
3   r2 = m_x^2 + m_y^2 + m_z^2                                 34 u
4   p = r2 * ``INV_RC2``                                       50 u
5   beyond = p[49:47] != 0 (s >= 1)                            1
6   index = p[46:39], T = p[38:29]                             8 u, 10 u
7   word = table[index]; for term k (0 electrostatic, 1        16 s, 14 s,
    Lennard-Jones 12, 2 Lennard-Jones 6): c0 = word[40k+39 :   10 s
    40k+24], c1 = word[40k+23 : 40k+10], c2 = word[40k+9 :
    40k]
8   h1 = c1 + ((T * c2 + 512) >>> 10)                         15 s
9   v = c0 + ((T * h1 + 512) >>> 10)                          17 s
10  qq = q_i * q_j, aa = a_i * a_j, bb = b_i * b_j            24 s, 24 u,
                                                              24 u
11  qs = qq >>> 8, as = aa >> 8, bs = bb >> 8                 16 s, 16 u,
                                                              16 u
12  gsum = qs * v_0 + as * v_1 - bs * v_2                     35 s
13  g = 0 if beyond, else gsum >>> 12                         23 s
14  f = g * d per axis                                        40 s
15  F = f[39:8] per axis                                      32 s
16  acc = (acc + F) mod 2^32 per axis                         32
=== ========================================================= ============

Steps 8 and 9 are Horner's rule, c0 + t (c1 + t c2) with t = T / 2^10, each
product rounded half up to the coefficient's scale. The sum s of step 5 is
r2 x ``INV_RC2`` / 2^47, so ``INV_RC2`` = round(2^47 / rc^2), and the index is
the top 8 bits of s. The scalar g is the force over r, positive when
repulsive, and d points from the imported atom to the home atom, so the
force on the home atom is g times d. The accumulators wrap, so a sum is
independent of the order of its terms and is bit-exact against the model.

This is the interpolated table lookup on a squared magnitude of the digital
predistorter ASIC paper (Section III.A), applied here to r^2 with 256
segments and a quadratic in each.

Table
~~~~~

One 128-bit word per segment holds the three terms (120 bits; [127:120] are
stored and not used). Software loads the tables. The project's table
generator (``model/tables.py``) fits each term on each segment through its
values at t = 0, 1/2 and 1, and scales each term to use its coefficient range.
The functions are the shifted Coulomb force over r, s^(-3/2) - 1, and the
Lennard-Jones forces over r, 12 s^(-7) and 6 s^(-4), all clamped where the
coefficients saturate at small s.

Force record
~~~~~~~~~~~~

========= ======= ==========================================
bits      field   meaning
========= ======= ==========================================
[31:0]    fx      accumulated force, x
[63:32]   fy      accumulated force, y
[95:64]   fz      accumulated force, z
[115:96]  tag     the home atom's tag
========= ======= ==========================================

Units
-----

Top (``nbf_array``)
~~~~~~~~~~~~~~~~~~~

- Import writer, two import buffers (256 x 128 each) with an end-of-job bit
  and an empty bit for each entry in registers, and the import streamer.
- Broadcast spine, pipelined to equal depth for every tile. From the import
  buffer read (the clock edge at which the SRAM samples the address) to the
  edge at which every tile's input register takes the atom is exactly 6
  cycles.
- Table spine: a table SRAM for each tile (identical contents), the read
  pipelines, and the write path that loads all of them at once. From the edge
  that loads a tile's ``tbl_index`` register to the edge at which the tile's
  input register takes the coefficients is exactly 7 cycles, so the tile
  needs no valid on the way back. From 1.2 on, a host read enables only the
  SRAM that ``TABLE_SEL`` names, and an eight-way multiplexer takes its
  output to the host read register. The path from the farthest table SRAM to
  that register is a single cycle at 680 ps, and the read is answered in the
  same cycle as in 1.1.
- Import and home load port registers: two entries each, so that every
  import and home input reaches only registers next to its pin, and the
  port's ready comes from a register. Each passes one beat per cycle.
- Home load port, home buffer (two sets of 128 words) and the home loader,
  which drives the home bus.
- Force unloader, force buffer (four jobs of 64 records) and force port.
  The port's output register is a plain register with a load enable, so
  ``frc_ready`` reaches no clock gate.
- Stall collector: the OR of every tile's ``pq_stall``, registered once; the
  streamer issues no buffer read at an edge while that register is set.
- Register block on ``core_clk`` (control, status, coarse cutoff, 1/rc^2,
  table window, and from 1.2 the table read select), reached from the AHB-Lite slave on ``fab_clk`` through a
  four-phase request and acknowledge handshake. The holding registers of
  address and data carry no reset.
- Reset trees for each clock, pipelined from a register at each reset pin.

Tile (``nbf_tile``)
~~~~~~~~~~~~~~~~~~~

Two home banks (8 records and masks each), 8 match units, the pair queue
with its mask serializer, one force pipeline, 2 x 8 x 3 accumulators with one
adder each, and the unload mux. Every functional tile port is registered next
to its pin. ``core_clk``, ``scan_en`` and ``scan_mode`` are not registered,
since the enables must reach every flop in the cycle they change.

Every product wider than 8 x 8 bits, and every Horner step (multiply, round,
add), takes two stages at 680 ps. The depth of the force pipeline is free,
since results only add into accumulators.

Pair queue
~~~~~~~~~~

An entry holds the imported atom's positions, charge and factors, the match
mask and the bank (117 bits). The queue raises ``pq_stall`` while its free
entries are at most R, the number of atoms that can still arrive after the
stall register changes:

=================================================== ========
path                                                 cycles
=================================================== ========
``pq_stall`` register in the tile to the top's       1
stall register
stall register to the first blocked buffer read      1
buffer read to the tile's input register             6
tile input register to queue write (match stages)    m
=================================================== ========

With m match stages, at most 8 + m atoms are on their way when
``pq_stall`` rises, and R = 8 + m plus one for the queue's own count
register. The queue holds at least 2R + 1 entries (32), so the entries left
when the stall drops cover the refill, and a stream with one pair per atom
runs at full rate. An assertion checks that the queue never overflows. The
tile RTL gives m and R in ``nbf_pair_queue``.

Control and errors
------------------

- Table and cutoff writes are accepted only while ``CTRL.enable`` is 0 and the
  array is idle. Otherwise the slave answers ERROR and nothing changes. While
  ``enable`` is 0, ``imp_ready`` and ``hld_ready`` are low and the streamer
  reads nothing. Pairs already matched finish, and unload and the force port
  go on.
- ``core_rst_n`` and ``fab_rst_n`` are registered at their pins and
  distributed by pipelined reset trees. The ready and valid registers of every
  port take the reset one cycle before the logic behind them, and leave it one
  cycle after, so that no transfer is accepted that the logic then drops. The
  AHB address-phase and response registers are the exception: they are reset
  by ``fab_rst_n`` straight from the pin, with ``ahb_hreadyout`` high during
  reset, so that an address phase in the first cycle after reset is captured.
  Its data phase is held (``ahb_hreadyout`` low) until the rest of the slave
  has left reset. A transfer can still happen at the ``core_clk`` edge that
  first samples ``core_rst_n`` low and at the two after it, and none from the
  third on.
- A reset of ``core_clk`` alone clears the core logic and registers (including
  ``CUTOFF``, ``INV_RC2`` and ``CTRL``), drops every ready and valid at the
  ports, and leaves SRAM contents as they were, so the tables survive. The
  core publishes a ready flag that its reset clears and that is set 8 cycles
  after the reset ends. While the synchronized flag is low, AHB accesses to
  core resources answer ERROR, and an outstanding request is aborted with
  ERROR. The core acts only on a request that it has seen low after its flag
  was set.
- A reset of ``fab_clk`` alone returns the slave to idle. The core keeps
  running and completes any request that it has already taken. After its
  reset or an abort, the slave raises a new request only once a hold-off of 16
  ``fab_clk`` cycles has passed (longer than the slowest core access plus both
  synchronizers) and the synchronized acknowledge is low. An access that
  arrives meanwhile has its data phase extended. The acknowledge synchronizer
  has no reset.
- Unsupported sizes and unmapped addresses answer ERROR.

Register access handshake
~~~~~~~~~~~~~~~~~~~~~~~~~

The slave takes the address phase, loads the holding registers (address,
write, write data) and raises ``req``. The core synchronizes ``req``, serves
the access (an ERROR decision, a register operation or a table request),
writes the response registers and raises ``ack``. The slave synchronizes
``ack``, ends the data phase and drops ``req``, and the core drops ``ack``
once it sees ``req`` low. Only ``req``, ``ack`` and the ready flag pass
through synchronizers; the holding and response registers are stable while
they are read. A register access holds ``ahb_hreadyout`` low for 4 to 5
``fab_clk`` cycles when the handshake is idle and up to 6 right after another
core access, and a table access for up to 9.

The hazards of a reset of one side, and how they are handled:

- Fab reset while the core holds ``ack``. The ``ack`` synchronizer has no
  reset, and the slave raises a new request only after its 16-cycle hold-off
  and once the synchronized ``ack`` is low. The old acknowledge therefore
  never completes a new access.
- One-cycle fab reset with the core slow to answer. The core finishes what it
  has taken. The hold-off (32 ns) is longer than the slowest core access plus
  both synchronizers (about 15 ns), so a late acknowledge comes and goes
  before the next request.
- Core reset with a request pending. The core serves a request only after it
  has seen ``req`` low with its ready flag set, so a request left high across
  the reset is never served. The flag that the slave sees is this armed
  state, so a slave that missed a short reset sees the flag stay low under
  its old request and aborts it with ERROR after 16 cycles.
- Served just before a core reset. ``ack`` and the response registers carry
  no reset, so the access completes with its own answer; only a ``STATUS``
  access that completes while the slave sees the flag low answers 0, as below.
- Table write cut by a core reset. The datapath reports a write done in the
  cycle that the SRAMs take it, and a done seen on the first edge of a core
  reset still answers, so a write is answered OKAY exactly when it was
  performed.

The hold-off assumes a ``fab_clk`` period below about 6 ns, so that the
slave always sees the low pulse of the ready flag. ``STATUS`` answers OKAY
while the flag is low and reads 0 then, so software can poll it. The slave
judges the flag when it answers, also for a ``STATUS`` access that the core
served before a reset, so an OKAY answer to ``STATUS`` is 0 or has bit 1 set.

Floorplan
---------

Tiles are never rotated, only mirrored, since cell rows and poly keep one
direction across the die. Tiles are therefore landscape, with every port on
the long edge that faces the spine, and every spine branch that faces tiles
runs horizontally. The SRAMs (16.72 x 84 um, pins on their left edge on M4)
stand in a vertical trunk in four columns of three.

============ ========================= ========================================
region       place (um)                contents
============ ========================= ========================================
left column  x 0 to 140, full height   4 tiles in two pairs, each pair facing
                                       a horizontal tooth (L1 low, L2 high);
                                       the AHB slave in the gap between the
                                       pairs at the left edge
trunk        x 140 to 290, full height 12 SRAMs in four columns of three,
                                       slots by tooth: table SRAMs at the root
                                       of their tile's tooth, import and force
                                       buffers at the notch corner, the home
                                       buffer at the foot; streamer, loader,
                                       unloader, register block, spine flops,
                                       clock trunk
lower right  x 290 to 580, y 0 to 180  4 tiles in two columns facing tooth R1
notch        x 290 to 580, y 180 to    the router, outside the block
             365
============ ========================= ========================================

The bounding box is about 580 x 365 um (1.6:1) and the notch is its
upper-right quarter. The first synthesis sets the tile outline (about 135 x
68 um at 68% utilization), and these figures follow it. Plain channels
between tiles are 12 um at most. Tiles below a tooth are R0 and tiles above
are MX, and the left column adds MY, so that every tile's port edge faces the
trunk.

RTL freeze
~~~~~~~~~~

The RTL is frozen from commit ``66f4724`` on, and the outline with it. At
68% starting utilization the tile is 154.926 x 78.840 um. The block's
bounding box is 632.178 x 410.670 um, its notch at the upper right is
321.138 x 205.200 um, and the die is 193,719 um2. A later RTL change needs a
reason from a report, a review or a failing test, and names it in its commit.

Pin edges: ``imp_`` on the notch's vertical edge, ``frc_`` on the notch's
horizontal edge, ``hld_`` and ``scan_`` on the bottom edge, ``ahb_`` and
``fab_clk`` on the left edge, ``core_clk`` at the inner corner of the notch
(from release 1.1; it entered at the foot of the trunk before).

Layers: tiles route on M1 to M5 with power pins on M5. The top routes signals
on M1 to M7 (over the tiles on M6 and M7) and keeps M8 and M9 for power. The
top grid is M8 and M9 with M6 and M7 straps down to the tile pins and to the
SRAMs' M4 pins.

Power and IR drop
~~~~~~~~~~~~~~~~~

Static IR drop is shared out as 0.5% inside the tile and 2.5% in the top,
since the drops of the two levels add. The top is judged with feed points at
the die's bumps, taken as a 50 um pitch per rail on M9. SRAM power is not
characterized; we assume 5 mW for each table SRAM and 4 mW for each buffer
SRAM, and figures that rest on this are estimates.

Power and cells of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's top draws 126.79 mW at TT on the workload (S26). The tiles
and SRAMs are 116.0 mW of it, and the top's own 46,654 cells draw 10.8 mW.
Release 1.3 lays the top out again with the table read-back in its RTL and
aims to recover power, cells and margin at their causes. The split below
is S26's per-instance power table, with each cell put to one purpose by
tracing it through the routed netlist (``make nbf_array-power-breakdown``).

=========================== ====== ===== =======================================
purpose                     cells  mW    cause, and the change in 1.3
=========================== ====== ===== =======================================
clock trunk and root,       258    3.16  the builder's tree to 102 gates and
ungated                                  579 ungated registers over the whole
                                         trunk, up to 13 levels to the tiles'
                                         latency, 89 gates sized up to
                                         ICGx8DC (6.2 fF of clock pin each);
                                         attempts below
tile clock branch           11     0.46  eleven BUFx24 on 104 to 128 um of
                                         M6 and M7; the branch is derived from
                                         the layout and the buffers that serve
                                         only the near pair are made smaller
SRAM clock buffers          12     0.29  0.22 mW of it is the SRAMs' 25 fF
                                         clock pins; no change
clock leaves, gates and     780    0.93  behind the gates, toggling with their
the fab_clk tree                         enables; no change
registers                   10,215 3.39  the RTL's pipeline; no change
spine repeaters             10,256 0.79  placement buffers nets as it places
                                         and keeps the buffers, one every 40
                                         to 57 um on stages with 137 ps of
                                         slack or more; the flow takes them
                                         out and buffers the spine again for
                                         slew and load alone
hold cells on input ports   1,186  0.32  repaired on placement and global-route
                                         estimates, with 7 ps more than the
                                         registers; the inputs are repaired
                                         once, on extracted wires
hold cells into SRAM inputs 1,356  0.03  the SRAM's 50 ps hold at FF, its clock
                                         13 ps after its drivers' (median);
                                         the SRAM clock is tapped 55 ps ahead
                                         at SS
other hold cells            928    0.01  registers and scan links; the top
                                         repairs hold with HB2 to HB4, since
                                         stacks of the weakest, HB1, made
                                         most of its hold cells
read-back net buffers       2,788  0.28  the ECO's nets on a placement that did
                                         not plan for them; the read-back is
                                         placed with the rest
port buffers, other repair  6,352  0.81  buffers at the ports and on the
buffers                                  import and unload paths; no change
synthesis logic and the     12,512 0.34  the RTL; no change
rest
=========================== ====== ===== =======================================

The clock buffers (trunk, root, tile branch, SRAM buffers and leaves)
draw 4.56 mW: 2.21 mW inside the buffers, 0.95 mW in the wire they drive
and 1.39 mW in the pins on it. The trunk alone is 3.13 mW, 2.54 mW of it
at depths 9 to 13 from the pin, where the tree meets the gates and the
ungated registers, and 60 trunk buffers drive one load each (0.46 mW).
Release 1.1 tried SLVT, LVT and mixed buffer lists and a shared delay at
the root (``runs/r11_clock_trees.rst``). Release 1.3 tries two other
causes at the tree stage before it keeps any change: the padding to the
tiles' latency, by a register tree built without the tiles and one delay
line at its root, and the gates' clock pins, by holding the gates small
while the tree is built. Both are recorded in ``runs/r15_recovery.rst``
with what they gave; the tree that is kept is 1.1's, behind the derived
tile branch. Note that 0.22 mW of the SRAM buffers' row is the SRAMs' own
clock pins, which no change to the tree removes.

The targets of release 1.3, with 1.2's figures beside them:

===================================== ============== ====================
figure                                1.2 (run)      1.3 target
===================================== ============== ====================
top power at TT on the workload       126.79 mW      at most 125.8 mW
                                      (S26)
top's own cells at TT                 10.8 mW (S26)  at most 9.8 mW
top clock buffers at TT               4.56 mW (S26)  at most 3.5 mW
spine repeaters (census)              14,685 (S26);  at most 8,000
                                      11,478 in 1.1
top placed cells                      46,654 (S26)   at most 41,000
top wire length                       1.289M um      at most 1.15M um
                                      (S26)
worst port setup at SS                +27.2 ps (S26) at least +30 ps
top static IR drop on VSS             2.27% (S26)    at most 2.0%
===================================== ============== ====================

Every other figure stays as in 1.2: setup and hold met in both modes at
SS and FF, flat timing met, skew across both levels within the block's
70 ps, SLVT at most 25%, the fixed latencies, throughput and coverage, the
scan chains, channels and outline. The sign-off configuration of the top
holds the power, cell, wire and IR targets as goals. The clock buffers and
the spine repeaters are measured by our own scripts (``make
nbf_array-clock-report``, ``make nbf_array-census``), and the port setup
by the sign-off timing report. The census counts as a spine repeater
every buffer that layout added on a net to or from a spine register, a
tile pin or an SRAM pin, so its 14,685 in S26 hold the 10,256 of the
spine routes above and the buffers on the SRAMs' write data and read-back
nets, the tiles' configuration inputs and their scan links.

Clocks
~~~~~~

``core_clk`` is designed for insertion delay at both levels. The top's
registers are balanced to the tiles' registers, so their latency is the
delay of the top's branch to the tile pins plus the tile's own insertion
delay. It matters at the ports, since the 5% on-chip variation opens a
window of about a tenth of the latency at every port register (38 ps at
380 ps), and to chip integration, which must clock the router's port
registers that much after each copy's pin.

=================================================== ==================
figure at SS                                        target
=================================================== ==================
tile: mean insertion from its ``core_clk`` pin      at most 170 ps
top: branch to the latest tile pin                  at most 210 ps
top: mean arrival at the top's registers            at most 380 ps
spread of the arrivals at the eight tile pins       at most 35 ps
top port paths in sign-off                          setup +30 ps, hold
                                                    +10 ps at FF
skew across both levels, flat timing                at most 70 ps
=================================================== ==================

The top's target follows from the other two: 170 ps in the tile and 210 ps
to the tile pins. The block keeps 70 ps of the 120 ps of skew that the
requirements allow across the hierarchy, and leaves 50 ps to the chip's
tree between the copies. The near tiles of tooth R1 take most of the
block's share, since their pins see the clock about 30 ps before the far
ones.

In the tile, the clock pin is in the middle of the north edge, which faces
the spine. The 146 clock gates clock 82 registers each on average, and a
gate's registers spread over 70 um (half perimeter), since placement follows
the data. Each gate is therefore moved to the centroid of its registers
before the tree is built, and the tree under a gate is built from clusters
of at most 20 registers within 25 um, which keeps one buffer level under
most gates. The tree builder balances the gated branches and the 433
ungated registers within 20 ps. Clock buffers are SLVT; they are about 1,300
cells, 3% of the tile's, well inside the 25% SLVT share.

At the top, ``core_clk`` enters on the notch's vertical edge just above its
inner corner. The farthest tile pins are 358 um (tile 0) and 368 um (tile
5) from the corner, against 521 um from the foot of the trunk to tile 3,
and the measured tree of release 1.0 showed the distance to the tiles
setting the latency. The corner faces the router, so the router's layout
brings ``core_clk`` to the pin on M4 and clocks its own port registers from
there (``integration.rst``).

The tiles are the main sinks and get a branch of their own, four buffers
from the pin to every tile pin, routed on M6 and M7. The flow derives it
from the layout. The tiles pair up by their clock pins, which face each
other across a channel, and each pair's midpoint is reached along an
L-shaped route that leaves the pin along its row, turns along a column
(that of the SRAMs beside the left tiles, or the pin's own, 3 um off the
tiles' edge, for the tiles to its right) and ends in the pair's channel. A
buffer stands at the pin and at each third of the route, about 115 um
apart on the long routes. Buffers of two routes that fall within 40 um of
each other are shared, and one that falls on a block slides along its
route to a free place. The pair nearest the pin, in tooth R1, has the
shortest route (184 um against 344 to 349 um) and sees the clock about
30 ps before the others.

The branch's cells are fixed before the register tree is built. The tree
builder then makes the trees of the top's registers and gates, balanced to
the tiles' registers behind the branch, whose delay it takes from the
tiles' timing views. It balances to the earliest tile, so a later near
pair makes every register later; the spread at the tile pins is held by
the far paths' speed rather than by padding the near ones. The register
trees pad with small LVT buffers, which cost less power than SLVT ones,
and use SLVT for their long nets. The builder's largest buffers at the
root, which stood by the notch's inner corner where the rows and the
supply grid end, are spread over the rows below and to the left of the
pin.

Every SRAM clock pin gets a BUFx12 of its own after the tree is built.
The SRAM holds its inputs 50 ps after its clock at every corner, against a
few picoseconds for a register, so its clock is tapped from the ungated
trunk where it is aimed to arrive 55 ps at SS before the mean clock of the
registers in the fan-in of its inputs. Each feed is a trunk net within
240 um that meets that aim, checked by timing the tapped buffer, which
should land within 10 ps before the aim and 5 ps after it. Of the twenty
nearest by estimate, the shortest that does stays. Where none does, the
one nearest the window stays, a late miss counting twice, since a late
SRAM clock needs hold cells on the SRAM's inputs. One more than 30 ps off
stops the stage. The buffer stands at the feed's driver, so that its
wire to the SRAM loads the buffer and not the trunk net, which serves
registers too. A feed over 60 um ends in a second BUFx12 beside the SRAM,
so that the long wire drives a buffer's input and the SRAM's 25 fF clock
pin sees a short one, and both of its buffers are SLVT. The SRAMs by the
clock pin and at the top of the trunk, whose near trunk nets come 300 ps
or later, take their feeds so from the trunk's upper levels. The earlier
clock also gives the SRAM's outputs that much more of the cycle. The SRAM inputs'
setup at SS pays for it, and their drivers stand beside the SRAMs. An aim
of 35 ps left 1,060 hold cells on the SRAM inputs, and 65 ps brought about
1,600 more repeaters onto the spine (``runs/r15_recovery.rst``). The SRAM's 218 ps from clock
to output and its 50 ps of setup and hold come from a view at 0.7 V and
25 C only, with no corners, so every figure that rests on them is an
estimate; its cell delays get twice the usual derate (10%). The SRAM clock
pins are macro pins, so they count neither in the skew across both levels
nor in the port budgets, which are measured at registers.
``fab_clk`` enters on the left edge next to the AHB slave.

Scan chains are linked again by clock leaf once the trees are built, so
that a link from ``QN`` to ``SI`` runs between registers of one leaf where
it can. Links between leaves, and between the levels, are repaired for hold
in the flow's constraints, which leave the scan enables free.

Timing budgets
~~~~~~~~~~~~~~

===================================== ========================================
path                                  budget
===================================== ========================================
``imp_`` in and out                   270 ps outside, on ``core_clk``
``hld_`` in and out                   305 ps outside
``frc_`` in and out                   340 ps outside
``ahb_`` and ``fab_rst_n``            900 ps outside, on ``fab_clk``
other ports in ``func``               340 ps outside
every port in ``shift``               4 ns outside at 10 ns
crossings                             set_max_delay of one ``core_clk``
                                      period, data only
===================================== ========================================

The flow's SDC leaves ``scan_en`` and ``scan_mode`` free, so that shift paths
get hold repair; the sign-off modes hold them by case analysis.

Scan
~~~~

Each tile has 4 chains on ``core_clk``. The top has 16 ``core_clk`` chains,
each a top segment and two tile chains, and chain 16 on ``fab_clk``. No chain
mixes clocks or ends on a synchronizer's first stage. The scan flops are
ASAP7 SDFH, which have only QN, so chains invert.
