Verification
============

The bench (``tb/nbf_array_tb.sv``) was written from the specification by an
engineer who did not write the RTL. It drives the array's ports only, loads
the tables and registers over AHB, and compares every force record bit for
bit with the case files that the reference model writes
(``model/make_cases.py`` into ``tests/cases/``, and one case into
``tests/empty_head/``). The tile is tested in place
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
short_jobs      empty_head  an empty job as the first entry of import buffer
(extra bench)               1, then a job of 64 atoms, one at each home
                            slot, read from that buffer without a swap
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

The bench names the case after its test, so the ``empty_head`` case
(``tests/empty_head/short_jobs``, written by ``model/make_cases.py``) runs
as ``short_jobs`` with ``+cases=tests/empty_head``. The bench may have
twelve runs and has them all, so this run is an extra bench of the same
file in ``signoff/nbf_array.toml``. The sign-off command counts it for
mutants and coverage, but not at a release, and its bench check does not
run it; ``make nbf_array-empty-head-fault`` runs it on the RTL (Own
checks).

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

The streamer takes an entry's empty bit from flags looked up a cycle ahead,
``current_empty = read_q ? ahead_empty[1] : ahead_empty[0]``. With
``ahead_empty[0]`` on both arms it keeps the empty bit of the stream
buffer's first entry for every entry that it reads without a swap. All
twelve runs passed with that fault, for two reasons:

* No case had an empty job as a buffer's first entry. With a non-empty
  first entry the fault only takes empty entries for atoms.
* The bench drives random data on an empty job's beat. An empty entry
  taken for an atom then carries a random position, which lands within
  the cutoff of one of the 64 home atoms with a chance of about 3 in
  100,000 at the largest cutoff (65,535 of 2^24 on each axis). It then
  matches nothing and changes no output.

The ``empty_head`` case puts an empty job at the head of import buffer 1.
That is the second beat of a stream, which follows the first swap
whatever the gaps at the port. Behind it in the same buffer is a job of
64 atoms, one at each home slot. With the fault every one of those atoms
is taken for empty. All 64 records of job 2 then come out zero, and the
run fails at its first record (``make nbf_array-empty-head-fault``).

The other effect, an empty entry taken for an atom, is still shown by no
run. The locked bench chooses the data of empty beats; a bench that put a
matching atom on an empty job's beat would show it as a force.

Own checks
----------

These run in the simulator or the router's timer on the routed netlists,
from ``make`` targets that CI and ``make signoff`` call. Each prints a line
per item and fails on a miss, an unknown value, a missing file or a line it
cannot read.

=============================== ==================================================
target                          what it checks
=============================== ==================================================
``LEVEL-scan-shift``            Every chain shifts a known sequence (runs of ones
                                and zeros, then a pseudo-random one that differs by
                                chain) with ``scan_mode`` and ``scan_en`` high. The
                                sequence must come out after exactly the number of
                                flops that a trace of the netlist counts on the
                                chain, with the chain's inversion, and no X. The
                                top runs with each tile's routed netlist.
``LEVEL-reset-x``               From an unknown start, both resets held with quiet
                                inputs, then 600 cycles: every control output is
                                known and at its reset value, at the top for every
                                tile too; the readies stay low until
                                ``CTRL.enable`` is written. RTL, or ``NETLIST=1``.
``nbf_array-latency``           A short job and table reads, timed at the SRAM and
                                tile pins: every tile takes each atom exactly 6
                                edges after its buffer read, and its coefficients
                                exactly 7 edges after ``tbl_index``.
``nbf_array-flat-timing``       The routed top with every tile's routed netlist and
                                its own extraction, at SS and FF in ``func`` and
                                ``shift``, one session each: setup and hold, and
                                the ``core_clk`` skew over every register of both
                                levels (limit 120 ps).
``vt-mix``                      SLVT share of cells per level and in all (top and
                                eight tiles), limit 25%.
``handoff``                     Every hand-off view is there and not empty, and no
                                source stage was built from another version of a
                                view that is handed off with it.
``nbf_array-empty-head-fault``  The ``empty_head`` run in the locked bench
                                on the RTL and on a copy whose streamer takes
                                the empty bit of the buffer's first entry for
                                every entry (above): it must pass on the first
                                and fail on the second.
``nbf_array-abstract``          The top's abstract LEF: its OVERLAP rectangles are
                                disjoint, lie inside the L and cover its area, every
                                obstruction and pin shape lies inside the L, and
                                the size is the bounding box.
=============================== ==================================================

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
* empty-head fault: the case read from ``tests/cases`` (the older
  ``short_jobs``, which passes with the fault), the streamer's line
  changed so that it is not found, and the case's ``expect.hex`` missing
  (the run fails on the RTL)
* abstract: the router's rectangular abstract unclipped (no OVERLAP layer,
  obstructions in the notch), an M3 obstruction added in the notch, and the
  upper OVERLAP rectangle removed (129,894 um2 covered of 193,719 um2)

The kit's SRAM model ORs each write into the stored word and starts unknown,
so the latency bench clears every SRAM at time 0 before it writes tables.
