Verification
============

The bench (``tb/nbf_array_tb.sv``) was written from the specification by an
engineer who did not write the RTL. It drives the array's ports only, loads
the tables and registers over AHB, and compares every force record bit for
bit with the case files that the reference model writes
(``model/make_cases.py`` into ``tests/cases/``). The tile is tested in place
by the same bench.

Runs
----

=============== =========== ==================================================
run             case        what it shows
=============== =========== ==================================================
workload        workload    bit-exact results; import rate over four or more
                            back-to-back sparse jobs; pair rate over jobs
                            where every atom matches every home atom
edges           edges,      exclusion at tag distances -17 to 16, cutoff
                carries     edges, wrap at half the box, segment edges,
                            Horner ties, accumulator wrap; every tag and mask
                            bit of every slot in both banks; random gaps on
                            every port; then products just above a table
                            step, without a reset between the cases
short_jobs      short_jobs  one-atom, empty and last-atom-only jobs; a long
                            job followed by a one-atom job; job ends at the
                            last entries of an import buffer
one_match       one_match   one match per atom at one tile, import rate
jobs300         jobs300     300-atom jobs, import rate across buffer swaps
core_reset      small       core resets of 1 and 12 cycles with a table write
                            pending and in mid-traffic with valid held high;
                            tables survive; a full job after each
fab_reset       small       fab resets of 1 and 3 cycles during accesses and
                            traffic; an access in the first cycle after
ahb_errors      small       sizes, unmapped and misaligned addresses, guarded
                            writes while enabled and while busy
pause           jobs300     enable cleared in mid-job and set again
backpressure    workload    random ``frc_ready`` and a 3,000-cycle stall
random          short_jobs, a second case started in bank 1 without a reset
                small
=============== =========== ==================================================

Every run also checks, at the ports, that ready and valid are low in reset
and while disabled, that ``frc_data`` holds while stalled, the AHB response
protocol, and that no control output is unknown after reset.

Results
-------

In the sign-off command's bench check every run passes, with 1,000 imported
atoms and 8,000 pair forces per 1,000 cycles (goals 990 and 7,800). The
tile's runs S3 and S6 give 100% of lines and of branches of the tile RTL,
and the coverage check passes at the top too. Gate simulation runs
every bench run, and so every test of the review findings, on the
synthesized and final netlists from three random starts and from all ones:
all 22 pass with the tile's netlists (S6). At the top the first whole run
S5 failed all of them at time 0 on an assertion in the tiles' RTL, before
any reset; the checks now wait for the first reset, and all 22 pass in S7.
The top's coverage is 99.9% of lines and 99.6% of branches (S7).

Mutants
-------

The mutation check passes its bars at both levels. At the tile a carry of
the scaled-distance product tree stuck at 0 survived until the ``carries``
case was added: it runs after ``edges`` without a reset and puts two imports
at every home slot, with products just above a table step on the steep
segments 200 and 201, so a lost carry worth 2^11 moves the force. Four
mutants survive every run, and under no legal sequence at the ports does
any of them change an output:

* ``u_home.read_word_q[5]`` stuck at 1 in the home loader's bus valid for
  tile 6. Tile 6 then also takes tile 4's 16 home words, into the bank being
  loaded, and its own words follow later in the same load. Nothing reads that
  bank before the load ends, and the correct words overwrite the wrong ones.
* The clock of one force-buffer entry's clock gate inverted. The entry then
  loads half a cycle early, from an SRAM output that changes only on rising
  edges, and is never read in that half cycle. A simulation without delays
  cannot show it.
* The reset of the force pipe's in-range bits lost (tile). The valid bits
  keep their reset, so stale in-range bits sit only in stages with no valid
  pair and shift out within about 14 cycles.
* A mask write that also clears the slot's accumulators (tile). The loader
  always writes a slot's record and then its mask in the next cycle, with
  no pair of that bank outstanding, so the second clear finds zeros.

The bench may not reach inside the design, so no check on internal signals
stands in for these.

Own checks
----------

These run in the simulator or the router's timer on the routed netlists,
from ``make`` targets that CI and ``make signoff`` call. Each prints a line
per item and fails on a miss, an unknown value, a missing file or a line it
cannot read.

=========================== ==================================================
target                      what it checks
=========================== ==================================================
``LEVEL-scan-shift``        Every chain shifts a known sequence (runs of ones
                            and zeros, then a pseudo-random one that differs by
                            chain) with ``scan_mode`` and ``scan_en`` high. The
                            sequence must come out after exactly the number of
                            flops that a trace of the netlist counts on the
                            chain, with the chain's inversion, and no X. The
                            top runs with each tile's routed netlist.
``LEVEL-reset-x``           From an unknown start, both resets held with quiet
                            inputs, then 600 cycles: every control output is
                            known and at its reset value, at the top for every
                            tile too; the readies stay low until
                            ``CTRL.enable`` is written. RTL, or ``NETLIST=1``.
``nbf_array-latency``       A short job and table reads, timed at the SRAM and
                            tile pins: every tile takes each atom exactly 6
                            edges after its buffer read, and its coefficients
                            exactly 7 edges after ``tbl_index``.
``nbf_array-flat-timing``   The routed top with every tile's routed netlist and
                            its own extraction, at SS and FF in ``func`` and
                            ``shift``, one session each: setup and hold, and
                            the ``core_clk`` skew over every register of both
                            levels (limit 120 ps).
``vt-mix``                  SLVT share of cells per level and in all (top and
                            eight tiles), limit 25%.
``handoff``                 Every hand-off view is there and not empty, and no
                            source stage was built from another version of a
                            view that is handed off with it.
``nbf_array-abstract``      The top's abstract LEF: its OVERLAP rectangles are
                            disjoint, lie inside the L and cover its area, every
                            obstruction and pin shape lies inside the L, and
                            the size is the bounding box.
=========================== ==================================================

Each was seen to fail once on a broken input, kept outside the repository:

* scan shift: a tile netlist with one scan input tied to 0 (the chain's
  trace ends early and its sequence never appears; at the top the eight
  chains through that tile chain fail), one scan enable tied to 0, one flop
  bypassed (length 3115 instead of 3116) and a scan input at X
* reset: the reset of the input port's ready register removed (``imp_ready``
  and ``hld_ready`` X in reset), the reset of its count removed (STATUS reads
  X), and a tile netlist whose ``done[0]`` flop feeds itself
* latency: one more stage in the broadcast spine (7 edges) and in the table
  spine (8 edges)
* flat timing: a skew limit of 40 ps, a tile netlist without one clock leaf
  buffer (257 registers per tile without a clock), and a missing SPEF
* Vt mix: a limit of 8%, an unknown cell name, and a netlist with most cells
  changed to SLVT
* hand-off: an empty tile Liberty view and a missing top SPEF (nothing is
  copied), and a top built from an older tile view (three stale sources)
* abstract: the router's rectangular abstract unclipped (no OVERLAP layer,
  obstructions in the notch), an M3 obstruction added in the notch, and the
  upper OVERLAP rectangle removed (129,894 um2 covered of 193,719 um2)

The kit's SRAM model ORs each write into the stored word and starts unknown,
so the latency bench clears every SRAM at time 0 before it writes tables.
