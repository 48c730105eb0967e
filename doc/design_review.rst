Design review
=============

The plan was reviewed against the requirements alone, before design work,
by working concrete cases through it: ordinary operation, limits, errors and
mode changes, and the budgets. A second reading of the plan added R11 to R15.
Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. No requirement was eased.

Bench runs are named by their plusargs (``test=short_jobs`` and so on) in
``tb/nbf_array_tb.sv``. Every one of them also runs on the synthesized and
the final netlists of both levels, from three random starts and from all
ones, in the sign-off command's gate simulation: all 22 pass at the tile
(run S6) and at the top (run S7).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Unload started when the last atom left the streamer. In a one-atom job
       that matches tile 0 slot 0, the slot is read at about cycle 3 and the
       force lands at about cycle 32, so the job reports 0 and the next job
       gains the force.
     - An end-of-job flag travels with the broadcast. A tile reports a bank
       done only after the flag has passed its match stage and the bank's
       last pair has been accumulated, and the unloader waits for every tile.
     - ``test=short_jobs``: a one-atom job and a job whose last atom is its
       only match, bit-exact against the model.
   * - R2
     - high
     - Accumulators were cleared only at unload. The first job after reset
       summed onto power-up contents, and a core reset in mid-job added the
       aborted sums into the next job.
     - Writing a slot's home record clears its accumulators in that bank.
     - Gate simulation from random starts and all ones (sign-off gatesim);
       ``test=core_reset``: reset in mid-job, then a full job against the
       model.
   * - R3
     - high
     - A job switch idled the broadcast for about 230 cycles (drain, 64
       unloads, 128 home words), so 256-atom jobs streamed at 0.56 atom per
       cycle.
     - Two home banks per tile slot, a home bus apart from the broadcast, and
       unload and reload of the idle bank in the background.
     - ``test=workload`` (import rate over four or more back-to-back jobs,
       goal 990 per 1000 cycles) and ``test=short_jobs``.
   * - R4
     - high
     - Products below 16 x 16 bits in one stage: a 12 x 12 product summed to
       685 ps at SS from the tables, 739 ps with OCV and uncertainty.
     - Every product wider than 8 x 8 and every Horner step takes two stages.
     - Placed timing of the tile at SS (``runs/``); sign-off setup at SS.
   * - R5
     - high
     - The AHB handshake went out of step after a one-sided reset: a fab
       reset while the core held acknowledge let the next read complete with
       old data; a core reset with a request pending performed a write that
       was answered ERROR; a one-cycle core reset was not seen.
     - Core ready flag, cleared by reset and set 8 cycles after it; ERROR and
       abort while it is low; the core acts only on a request seen low after
       the flag rose; the slave raises a request only when the synchronized
       acknowledge is low.
     - ``test=fab_reset`` and ``test=core_reset``: resets of one cycle and of
       many with a request pending, and an access in the first cycle after
       each reset ends.
   * - R6
     - medium
     - A queue sized only against overflow (13 entries for R = 13) stalls
       whenever one entry is queued, so one pair per atom runs at half rate.
     - A queue of at least 2R + 1 entries (32), stall at R free, and an
       assertion that it never overflows.
     - ``test=one_match`` (import rate 1 per cycle) and ``test=workload``
       (pair rate, goal 7800 per 1000 cycles).
   * - R7
     - medium
     - Exclusion by equal group limited bonded exclusions to 32-atom groups,
       so a peptide bond between residues could not be excluded.
     - Exclusion by signed tag distance -16 to 15 with mask bit d + 16.
     - ``test=edges``: distances -17, -16, 0, 15, 16 and across a group
       boundary.
   * - R8
     - medium
     - A port's ready register was still 1 on the first edge of a core
       reset, so the router completed a transfer that the logic dropped.
     - Port ready and valid registers take the reset one cycle before the
       logic behind them and leave it one cycle after.
     - ``test=core_reset`` with valid held high: accepted transfers equal
       stored ones.
   * - R9
     - medium
     - Registered scan enables in the tile followed the chain data in shift,
       so no tile chain flushed; with the enables held by case analysis in
       the flow, shift hold at FF was never repaired.
     - ``core_clk``, ``scan_en`` and ``scan_mode`` are not registered at tile
       ports; the flow's SDC leaves the enables free and the sign-off modes
       hold them.
     - Scan shift simulation through every chain at both levels
       (``make LEVEL-scan-shift``, all 4 tile and 17 top chains pass) and
       sign-off hold in ``shift`` at FF (tile run S3).
   * - R10
     - medium
     - Four SRAMs a trunk column put seven SRAMs in six slots in the lower
       half, and the SRAMs' 50 ps hold needs about 8,000 buffers missing from
       the top's budget.
     - Four columns of three, slots by tooth; hold buffers in the top's
       budget.
     - Floorplan target script (``sram_columns``, ``keepouts``, in CI) and
       sign-off hold at FF at the top (``runs/``).
   * - R11
     - high
     - Jobs of 300 atoms back to back: buffer B closes on ``imp_last`` with
       44 atoms while A is read, the writer waits for A, and the import rate
       falls to 586 per 1000 cycles.
     - A buffer holds atoms of consecutive jobs with an end bit and an empty
       bit per entry; the buffers swap when the streamer's is drained and the
       other holds an entry.
     - ``test=jobs300``: import rate over back-to-back 300-atom jobs.
   * - R12
     - high
     - A short job reported done before the job ahead of it: a one-atom job in
       bank 1 passed while bank 0 still had 120 pairs queued, and a single
       ``done`` bit let bank 0 be unloaded early.
     - ``done`` is one level per bank, held until the bank is written again,
       and the unloader takes jobs strictly in order.
     - ``test=short_jobs``: a long job in one tile followed by a one-atom
       job that matches nothing.
   * - R13
     - high
     - The first AHB access after ``fab_rst_n`` was lost: its address phase
       fell while the pipelined reset still held the slave, and the data
       phase was answered OKAY.
     - The address-phase and response registers are reset from the pin, with
       ``ahb_hreadyout`` high in reset; the data phase is held until the rest
       of the slave is out of reset.
     - ``test=fab_reset``: an access in the first cycle after reset.
   * - R14
     - high
     - After a one-cycle ``fab_rst_n``, an acknowledge of the request taken
       before the reset arrived after the slave had raised a new request, so
       a new write was dropped or a new read returned old data.
     - After a fab reset or an abort the slave waits 16 ``fab_clk`` cycles
       and for a low synchronized acknowledge before it raises a request.
     - ``test=fab_reset``: a one-cycle reset during a table access, then a
       write and a read-back.
   * - R15
     - medium
     - The import port had no way to send an empty job, so router and array
       could disagree on which home set an import stream belongs to.
     - ``imp_empty`` marks a beat with ``imp_last`` that carries no atom; the
       streamer broadcasts the end flag alone.
     - ``test=short_jobs``: empty jobs between normal jobs.

Review of the clock structure of release 1.1
--------------------------------------------

The clocking section of the specification was rewritten for release 1.1
(the tile's tree, the pin at the notch corner, the tiles' own branch at the
top) and reviewed in the same way, by working cases through the changed
plan against the requirements. The faults it showed, and what became of
them:

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - medium
     - The top's registers are balanced to the tiles' registers, so their
       latency is the branch to the tile pins plus the tile's insertion.
       With the first tile pin at 222 ps, even a tile at its 170 ps target
       gives 392 ps against the top's 380 ps.
     - The specification gives the branch a target of its own (210 ps to
       the latest tile pin) and derives the top's figure from the two.
     - Clock tree report at each tree stage; sign-off figure
       ``clock_arrival_core_clk_func_SS_ns`` of both levels (``runs/``).
   * - C2
     - medium
     - The port targets (+30 ps setup, +10 ps hold) do not follow from a
       shorter tree alone. The flow repaired every path to 10 ps of setup
       and 5 ps of hold, so the ports would settle near those figures.
     - The top repairs setup on the global routes with a 35 ps margin, and
       its eco stage repairs the ports' hold for 12 ps, in the flow alone.
     - Sign-off slack of the top (``runs/r11_clock_trees.rst``).
   * - C3
     - medium
     - The plan let one copy take the whole 120 ps of skew across the
       hierarchy, which leaves the chip's tree nothing between copies.
     - The block keeps 70 ps and leaves 50 ps to the chip. A first share
       of 60 ps was missed by the near tiles of tooth R1 (63.3 ps, flat
       timing of the release build), since padding them made every register
       of the top later.
     - Own flat timing, skew reported at SS and FF.
   * - C4
     - high
     - The new pin at the notch corner can only be reached through the
       router's area, since the block's obstructions cover the L. A chip
       wire must cross at least 204 um of the router's layout.
     - The router's layout brings ``core_clk`` to the corner on M4 and
       clocks its own port registers from there; the integration note says
       so, with the latencies at SS and FF.
     - ``doc/integration.rst``; the target check ``pins_core_clk``.
   * - C5
     - low
     - "The same number of stages to every tile pin" was not met as first
       built (six at the near end of tooth R1), and stage counts alone do
       not balance wires of 227 and 392 um.
     - The plan limits the spread of the tile pins' arrivals (35 ps) and
       the report gives each tile's arrival.
     - Clock tree report of the top (``macro clock pins``).
   * - C6
     - low
     - The distances were wrong: the farthest tile pins are 358 um (tile 0)
       and 368 um (tile 5) from the corner, and 521 um from the foot of
       the trunk to tile 3, not 345 and 509 um.
     - Corrected in the specification.
     - --
   * - C7
     - low
     - Chains relinked by clock leaf cannot keep every link within one
       leaf: a tile chain of 3,116 flops crosses some 155 leaves, and each
       top chain crosses between the levels three times.
     - The plan says "where it can", and links between leaves or levels are
       repaired for hold in the flow's constraints, which leave the scan
       enables free.
     - Sign-off hold in ``shift`` at FF; own scan shift simulation.

Not shown as faults: the port windows at 380 and 417 ps against the
budgets, the flat skew with the tile pins within 100 ps of each other, the
SRAM clocks fed ahead of the registers (an early SRAM clock helps the read
path and costs the write path only what it gives up of 610 ps), the tile's
register and gate counts, and the SLVT share of the new clock buffers.

Review of the table read-back of release 1.2
--------------------------------------------

The new register ``TABLE_SEL`` and the read path from the selected table
SRAM change the host path, so the changed specification (``interface.rst``
and ``specification.rst``) was reviewed in the same way before the patch,
against the requirements alone. The reviewer worked a host read while
tiles read their tables, a ``TABLE_SEL`` write in the handshake's crossing
and a read right after it, each reset alone with the select set, the
decode and ERROR rules, and the read path's length from the farthest
table SRAM. The faults it showed, and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - medium
     - The case table said that the first access after a core reset finds
       ``TABLE_SEL`` at 0 and reads SRAM 0. Such an access answers ERROR
       by the ready-flag rule: either the slave already sees the flag low,
       or it raises a request that the core never serves and aborts it.
     - The rows now say that accesses answer ERROR until the slave sees
       the flag set again, and that the first access the core serves
       finds ``TABLE_SEL`` at 0.
     - ``test=table_readback`` (core reset of 1 and 12 cycles in
       mid-traffic, then a read in the first fab cycle and once the core
       is ready)
   * - T2
     - medium
     - "The last write answered before the read was issued" gives the
       wrong value for a read whose address phase overlaps the write's
       wait states, for a write answered ERROR, and for a write that the
       core performed just before a core reset (OKAY, but ``TABLE_SEL``
       is 0).
     - A table read uses the value that ``TABLE_SEL`` holds when the core
       serves it: the last write answered OKAY, or 0 after a later core
       reset. The OKAY-then-reset case is stated.
     - ``test=table_readback`` (a write back to back between two reads,
       a write of the wrong size there, a write cut by a core reset 0 to 11
       cycles in)
   * - T3
     - medium
     - Every port write goes to all eight SRAMs, so at the ports the eight
       copies are always equal, and a design that reads SRAM 0 for every
       select passes every port test.
     - The bench plants a wrong word in one SRAM's array and checks that
       only that select shows it, and that select 0 reads as in 1.1.
     - ``make nbf_array-table-fault`` (``nbf_array_eco1-table-fault`` in
       1.2; the bench built with
       ``TABLE_FAULT``; sign-off does not let a bench look inside the
       design, so this run is our own)
   * - T4
     - medium
     - With five to seven tiles (the sizing parameter), ``TABLE_SEL`` can
       name an SRAM that does not exist, and the outcome is not given.
     - None in 1.2, which is built with eight tiles only, so every value
       names an SRAM. The specification says that a smaller build needs a
       range check.
     - --
   * - T5
     - medium
     - The specification did not say what a table read cut by a core
       reset returns, while the reset also clears ``TABLE_SEL``. Were the
       select cleared between the SRAM's enable and the host read
       register, the register would take another SRAM's word.
     - ``TABLE_SEL`` and the register block's busy flag share one reset,
       and the core answers a table read only while busy is set, so a read
       that sees the select change is never answered and the slave aborts
       it with ERROR. The specification states the outcome: ERROR, or the
       named SRAM's word.
     - ``test=table_readback``: a core reset 0 to 15 cycles into a table
       read, each answered ERROR or with SRAM 5's word (9 of 16 answered
       OKAY)
   * - T6
     - low
     - The single-cycle read path was claimed without a derivation or a
       place for the host read register.
     - The register stays where 1.1 placed it (it is a 1.1 cell of the
       ECO). The ECO's plan (``doc/eco1_table_readback.rst`` of commit
       ``3be2817``) derives the budget for the
       farthest SRAM, about 290 um away.
     - Sign-off setup at SS on the ECO top, and the path reports of its
       layout stage
   * - T7
     - low
     - The scan section gave no chain or length for the three new flops.
     - They join the ``core_clk`` chain of the nearest 1.1 flop, just
       ahead of it; the ECO's layout stage reports the chain and every
       chain's length.
     - ``make nbf_array_eco1-scan-shift`` in 1.2, ``make
       nbf_array-scan-shift`` on main

Worked without a fault: a host read with the array busy or ``CTRL.enable``
set (ERROR, no SRAM read), a ``TABLE_SEL`` write followed at once by a
read (the handshake serializes them), the fab reset alone with the select
set (kept, and the first access waits out the hold-off), a fab reset that
cuts a ``TABLE_SEL`` write, the decode of 0x010 to 0x0FFC, the ERROR rules,
the reset value seen by 1.1 software, a table write with any select, and
bits [31:3]. The reviewer's estimate of the read path gave +130 ps at SS
with the register by the slave and +192 ps with it in the trunk.

Review of the top's layout changes of release 1.3
-------------------------------------------------

Release 1.3 lays the top out again with the read-back in its RTL and
changes its clocking: the tile branch is derived from the layout, each
SRAM's clock is tapped by timed arrival ahead of its drivers, the
builder's root moves off the notch corner, and the inputs' hold is
repaired once, on extracted wires. The changed specification
(``specification.rst``, Power and cells of the top and Clocks) was
reviewed against the requirements alone, with the first layout that these
scripts made (R16 in ``runs/r15_recovery.rst``) to check claims against.
The reviewer worked a table read while the tiles read theirs, the read
path from the farthest table SRAM, each reset alone with ``TABLE_SEL``
set, the SRAM inputs' hold at FF and setup at SS, scan shift through the
changed trees, the skew across both levels and the power table. The
faults it showed, and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - high
     - The top's registers came at 411 ps (mean at SS, midway between
       early and late) against the 380 ps target, and their own spread
       was 74 ps. The buffers that served only the near tile pair had
       been made smaller to narrow the tile pins' spread, and the builder,
       which balances to the earliest tile, made every register later.
     - The near pair's buffers keep their size and share the far pair's
       first buffer again, as in 1.1 (buffers within 60 um shared); the
       builder's root stays by the pin (moved 20 um, it made every tile
       pin 14 ps later).
     - Flat timing and the clock report on R17, sign-off S32 (``clocks``)
   * - L2
     - medium
     - The SRAM tap accepted any feed that was not late, and two SRAMs
       got their clock 61 and 69 ps before their drivers, twice the
       planned lead, which took the inputs' setup down to +40.5 ps at the
       tree stage.
     - A feed is accepted only within 10 ps before and 5 ps after the
       aim; otherwise the feed nearest the aim stays, and a miss over
       30 ps stops the stage. ``sram_clocks.txt`` gives aim and result.
       From release 1.5 the shortest feed in the window stays, and
       otherwise the one nearest the window, a late miss counting twice.
     - The tree stage's ``sram_clocks.txt``; sign-off setup at SS
   * - L3
     - medium
     - Where no feed was within 120 um, the fallback took the earliest
       trunk net within 240 um, which for the home SRAM would have put
       its clock 317 ps ahead and failed its inputs' setup by about
       180 ps.
     - The fallback kept the same aim with the longer reach. Since the
       review of the SRAM feeds (M5 below) it is gone: a feed lies within
       the stage's reach, or the stage stops. The reach was 120 um in
       1.3 and 180 um in 1.4, where a feed over 60 um first ended in a
       second BUFx12 beside the SRAM (``runs/r16_status_mend.rst``); from
       release 1.5 it is 240 um (``runs/r17_top_relayout.rst``).
     - Not met in R17 or R20 (every SRAM found a feed within 120 um)
   * - L4
     - medium
     - The setup repair after the inputs' hold cells ran under the
       inputs' hold view, and the registers' hold pass after it added 63
       more buffers with no setup margin: ``frc_ready`` ended at +17.7 ps
       against +30.
     - The plain constraints are read again before that setup repair, so
       the registers' pass sees the inputs at their own margin.
     - R17's last stage: worst setup +40.5 ps at SS; sign-off S32
   * - L5
     - medium
     - The plan credited a register tree without the tiles and small
       clock gates, which the scripts did not contain, and the remaining
       changes cannot reach 3.5 mW (0.22 mW of it is the SRAMs' own clock
       pins).
     - The plan calls both tries and points to their figures; neither
       was kept.
     - ``runs/r15_recovery.rst`` (tries)
   * - L6
     - low
     - The right-hand column ran 0.24 um from the tiles' edge, so the
       whole column counted as blocked, the near pair's first buffer slid
       25 um and a segment of 146 um resulted, against the 104 to 128 um
       stated.
     - The column keeps 3 um off the tiles' edge, and the specification
       gives about 115 um.
     - The tree stage's ``tile_branch.txt``
   * - L7
     - low
     - The spreading of the root moved the tile branch's root after the
       branch was timed.
     - Only the builder's root moves, four rows and 3 um.
     - The tree stage's log
   * - L8
     - medium
     - The cells stayed above 41,000, and repairing the inputs' hold
       once, on extracted wires, inserted more cells (1,425) than 1.2's
       1,186.
     - None yet. The inputs' hold is set by the port window that on-chip
       variation opens at FF, and stays listed with its figure.
     - ``signoff/pending``; sign-off S32 (``goals``)
   * - L9
     - low
     - The SRAM's 218 ps and 50 ps were used as if characterized, and the
       specification did not state its derate.
     - The clocking section marks them as estimates from a typical-only
       view and states the 10% derate on its cell delays.
     - --
   * - L10
     - low
     - The plan's two spine counts (10,256 by route, 14,685 by census)
       disagreed without a reason.
     - The plan says what the census counts besides the spine routes.
     - --
   * - L11
     - low
     - Whether SRAM clock pins count in the skew across both levels or in
       the port budgets was not said.
     - The specification states that they count in neither, since both
       are measured at registers.
     - ``scripts/flat_timing.tcl`` (registers only)

Worked without a fault: a host table read while the tiles read theirs
(refused unless ``CTRL.enable`` is 0 and the array idle, so no SRAM is
shared), the read path from the farthest table SRAM (about +170 ps at SS
by the reviewer's budget; no read-back path among the last stage's 28
worst), each reset alone with ``TABLE_SEL`` set and the first access after
it (the RTL is 1.2's, so T1 and T5 hold), the SRAM outputs into their
capturing registers, and scan shift (no chain crosses a clock, chain 16
keeps to fab_clk, and its tail buffers come before the hold repair).

Review of the SRAM clock feeds and the top's hold cells
--------------------------------------------------------

Two later changes to the top were reviewed the same way: each SRAM's clock
buffer stands at its feed's driver and is aimed 55 ps ahead of the SRAM's
drivers at SS (35 ps before), and the top repairs hold with HB2 to HB4
rather than HB1. The reviewer had the requirements, the changed Clocks
section and the first layout of the change (R19g in
``runs/r15_recovery.rst``), and worked every figure below by the router's
timer on its extracted wires with the sign-off mode constraints. It worked
the SRAM inputs' hold at FF and setup at SS, the SRAM outputs, the aim
against the result, a far feed, scan shift near the changed buffers, the
skew across both levels and the port hold.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M4
     - medium
     - The aim was not held. All twelve SRAM clocks landed 2.7 to 18.1 ps
       after it at the tree stage, nine of them more than the 5 ps that
       the specification allowed, so the routed lead was 41.8 to 76.8 ps
       at SS rather than 55 ps. The feed was timed with a BUFx8 whose
       long wire the estimate did not price.
     - A BUFx12 drives the wire. In R20 the clocks land 2.6 ps before to
       12.3 ps after the aim, six of them still more than 5 ps late. The
       specification now gives the window as the search's aim and states
       the fallback to the feed nearest in time; only a miss over 30 ps
       stops the stage.
     - The tree stage's ``sram_clocks.txt``; sign-off setup at SS
   * - M5
     - low
     - A feed up to 240 um away was allowed on the buffer's own wire. On
       placement estimates, 120 um gave 254.6 ps of slew at the SRAM
       clock and 240 um 621.2 ps. In R19g the longest feed was 60 um, and
       its slew 56.7 ps at TT against sign-off's 60 ps on clock pins.
     - Feeds only within 120 um, and a BUFx12 (51.8 ps at TT on the same
       feed in R20).
     - Sign-off ``clocks`` and ``electrical``
   * - M7
     - medium
     - The worst input hold at FF was +9.5 ps (``hld_data[55]``) against
       the +10 ps port target, and no own check judges ports at FF.
     - The inputs' hold is repaired for 10 ps beyond the registers'
       rather than 7. R20 gives +21.8 ps (``frc_ready``) by the router's
       timer.
     - Sign-off ``slack`` (port hold at FF)
   * - M9
     - low
     - The comment credited the move of the buffers with up to 5 ps on
       the trunk's registers. Put back beside their SRAMs on the same
       feeds, the registers below came 0 to 13.5 ps later on estimates,
       most on the net that feeds two SRAMs.
     - The comment gives 13 ps.
     - --
   * - M12
     - low
     - The power table gave 1.2's SRAM hold cells next to the new aim,
       and a comment line ran to 118 characters.
     - The run record gives 1.3's figures; the line is wrapped.
     - ``runs/r15_recovery.rst``

Worked without a fault (R19g): the SRAM inputs' hold, +19.8 ps at FF and
+75.7 ps at SS at worst, with 2 to 31 hold cells on each SRAM but 74 and
77 on tooth 0's two table SRAMs (M1, M2); the SRAM inputs' setup at SS,
+130.9 ps at worst, and the SRAM outputs, +176.8 ps of setup at SS into
the host read register and +127.8 ps of hold at FF (M3, M10); scan shift
at FF, +11.5 ps across clock leaves and +12.5 ps near the SRAM clock
buffers (M6); the skew across both levels, 63.7 ps at SS (M8); and the
SRAM's clock, whose view sets a 157 ps minimum period and no pulse width
(M11). The order of a host table read against the tiles' reads is a
matter for the bench, and was not examined.
