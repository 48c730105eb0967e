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
edges           edges       exclusion at tag distances -17 to 16, cutoff
                            edges, wrap at half the box, segment edges,
                            Horner ties, accumulator wrap; every tag and mask
                            bit of every slot in both banks; random gaps on
                            every port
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
tile's run S1 gives 100% of lines and of branches of the tile RTL, and gate
simulation of the tile's synthesized and final netlists passes from random
and all-ones starts.

Mutants
-------

The mutation check at the top passes its bars. Of its draw, two mutants
survive every run, and we found no port at which either shows:

* ``u_home.read_word_q[5]`` stuck at 1 in the home loader's bus valid for
  tile 6. Tile 6 then also takes tile 4's 16 home words, into the bank being
  loaded, and its own words follow later in the same load. Nothing reads that
  bank before the load ends, and the correct words overwrite the wrong ones.
* The clock of one force-buffer entry's clock gate inverted. The entry then
  loads half a cycle early, from an SRAM output that changes only on rising
  edges, and is never read in that half cycle. A simulation without delays
  cannot show it.

Not run yet: the scan shift simulation through every chain, the four-state
simulation after reset, gate simulation of the top's netlists, and the
review findings on the top's netlists.
