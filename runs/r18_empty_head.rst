Release 1.6: a test for an empty job at the head of an import buffer
====================================================================

A one-line fault in the streamer passed every bench run of release 1.5:

.. code-block:: systemverilog

   // rtl/top/nbf_streamer.sv, line 167
   assign current_empty = read_q ? ahead_empty[1] : ahead_empty[0];  // design
   assign current_empty = read_q ? ahead_empty[0] : ahead_empty[0];  // fault

Release 1.6 adds the test that it lacked. The RTL, the layout scripts,
the constraints and the locked bench did not change.

What the fault does
-------------------

The flags at ``read_pointer`` and the entry after it are looked up a
cycle ahead into ``ahead_empty``. After a read the streamer takes
``ahead_empty[1]``; otherwise it keeps ``ahead_empty[0]``, which holds the
last entry's flag. With the fault, ``ahead_empty[0]`` feeds itself from
one swap to the next. So every entry that the streamer reads without a
swap gets the empty bit of the stream buffer's first entry. The read at a
swap takes the first entry's flags directly and is right.

We ran the simulator on a copy of the RTL with the fault, with a monitor
added to that copy only (both outside the repository):

* ``short_jobs``: ``BENCH PASS``. The five empty jobs (beats 41, 77,
  78, 239 and 266) were read from buffers whose first entry holds an
  atom. All five were broadcast as atoms: the streamer gave 515 valid
  beats against 510.
* The bench drives random words on an empty job's beat. The first of the
  five, whose case file holds an atom next to home slot 5, reached the
  tiles as another position and matched no home atom. A random position
  lands within the cutoff of one of the 64 home atoms with a chance of
  about 3 in 100,000 at the largest cutoff (2 x 65,535 of 2^24 on each
  axis, cubed, times 64).
* No case had an empty job as a buffer's first entry, which would make
  the streamer take every atom behind it in that buffer for empty.

The case
--------

``model/make_cases.py`` writes ``empty_head`` into
``tests/empty_head/short_jobs``. It has five jobs and 75 beats at cutoff
65,535:

* job 0: one atom;
* job 1: empty;
* job 2: 64 atoms, one next to each home slot, in random order;
* job 3: empty;
* job 4: eight atoms.

The first beat goes into buffer 0, and the buffers swap at the next edge,
before set 0 is loaded. So the second beat, job 1, is always the first
entry of buffer 1, whatever the gaps at the port. The streamer then reads
job 2's atoms from that buffer without a swap.

The bench names a case after its test, so this case runs as
``+test=short_jobs +cases=tests/empty_head``. It had to run as an extra
bench (next section), and ``make nbf_array-empty-head-fault`` runs it on
the RTL and on a copy with the fault.

Runs
----

========== ======================================================================
run        what ran, and what it gave
========== ======================================================================
S49        ``signoff run --only design,bench`` with the new run as the
           thirteenth in ``designs/nbf_array.json``: **FAIL** in the design
           check, "13 runs (at most 12)". The bench has its twelve runs, and
           none may be swapped, so the run became an ``[[extra_bench]]`` of
           the same file in ``signoff/nbf_array.toml``.
S50        ``--only design,bench`` with the extra bench: both pass, 12 runs
           in 306 s. The bench check runs the design's own runs only.
S51        ``--only coverage,mutants -j 8``: both pass. The extra bench ran,
           as ``test=short_jobs,cases=empty_head``. Coverage was 99.87% of
           lines and 99.59% of branches. Mutants: 28 of 30 and 20 of 20
           caught, and the same two survivors as in 1.1 to 1.5. The draw
           does not hold the streamer fault.
fault runs ``make nbf_array-empty-head-fault`` at ``088d668``: the RTL
           passes. The fault fails at job 2's first record: tile 0, slot 0
           gives zero force against ``fff95f2d 000363b4 00018f85``. All
           records of job 2 are zero. Before the target was kept it was
           seen to fail three ways: with the case read from ``tests/cases``
           (the fault passes there), with the streamer's line changed so
           that it is not found, and with the case's ``expect.hex``
           removed.
========== ======================================================================

Still not shown
---------------

No run shows the fault's other effect, an empty entry taken for an atom.
The locked bench chooses the data of empty beats, and a random atom
matches nothing. A bench that drove an atom next to a home atom on an
empty job's beat would show it as a force.

The sign-off command's gate simulation and bench check run the design's
twelve runs, not the extra bench (S53 lists 24 gate runs, the twelve on
each netlist). We ran the case once on R36's routed netlists, outside
``make``, with the cell models' specify blocks off (the option that
``SIM_NETLIST_OPTIONS`` in ``tools/tools.mk`` gives),
the kit's SRAM model with its OR-write taken out, and the cells that
``scripts/sim_cells.py`` lists for the two netlists. It gave ``BENCH
PASS``.

Sign-off of release 1.6
-----------------------

R36 was ``make signoff TILE_SIGNOFF_OPTIONS=--release
ARRAY_SIGNOFF_OPTIONS=--record`` on a fresh clone of ``088d668``. It ran
under ``env -i`` with ``FLOW_HOME`` set and an empty ``HOME``, and took
5,315 s (88.6 minutes). All 20 steps passed. The DEFs are R35's bytes:
top ``4163bb3f``, tile route ``ffcb4fba``, tile eco ``12f02ebe``.

=============================== ======= ======= =====================
step                            seconds peak MB result
=============================== ======= ======= =====================
layout of both levels           286     3,541   pass
GDS of the tile                 20      242     pass
GDS of the top                  90      1,625   pass
sign-off of the tile (S52)      934     29,540  PASS under the release
                                                bars
sign-off of the top (S53)       3,896   33,396  OPEN (two goals)
own checks, 13 beside S53       5 to 60 2 to    all pass
                                        3,188
clock report, power breakdown   10, 15  17, 768 pass
=============================== ======= ======= =====================

* S52, the tile: SIGNOFF PASS under the release bars, 27 checks, record 16
  of 16. Setup +18.8 ps, hold +10.5 ps, 6.999 mW.
* S53, the top: SIGNOFF OPEN, 27 checks pass. The goals for power
  (127.51 mW against 125.8) and wire (1,202,261 um against 1.15M) are
  open, as in 1.5. Everything else that 1.5 had is the same: placed cells
  39,068, IR drop 1.80%, setup +43.0 ps at SS, hold +11.1 ps at FF,
  coverage 99.87% and 99.59%, mutants 28 of 30 and 20 of 20. The record
  that ``--record`` wrote is R35's ``runs/signoff.csv`` to the byte.
* ``make nbf_array-empty-head-fault`` passed beside S53 (RTL passes,
  fault fails at job 2's first record).
* S54, the top with ``--release`` on the same build and clone, whose
  ``runs/signoff.csv`` held R36's record: SIGNOFF FAIL on the power and
  wire goals alone, 3,764 s. Its other 28 checks pass, the record check
  among them (17 items), and its mutants, which count the design's own
  runs alone at a release, catch 28 of 30 and 20 of 20.
* ``make handoff`` on the clone gave the 22 views at ``088d668``. The top
  DEF (``4163bb3f``) and abstract LEF (``afb018aa``) are 1.5's bytes. The
  top's GDS, netlist and SPEF have 1.5's sizes (293.6, 88.2 and 53.1
  MB); their digests were not compared with 1.5's. The top's sign-off
  configuration now names the extra bench.

Local CI
--------

C6 was ``.ci/run`` under ``env -i`` with an empty ``HOME`` on a fresh
clone of ``fc27a0e`` (release 1.6 with its documents), alone on the
machine: 28 steps passed in 969 s. The top's function step (lock,
design, bench, mutants and coverage, with the extra bench) took 969 s and
peaked at 15.1 GB, over the 13 GB that ``scripts/ci.sh`` plans for it;
``make nbf_array-empty-head-fault`` took 5 s.
