Runs
====

One line per run that decided something. Slacks are at SS with 5% OCV and
the 20 ps setup uncertainty; before a clock tree they are taken with ideal
clocks. Hold, overflow and DRC stay empty until the stage that gives them.

=== ========== ========= ======== ======= ======= ========= ========== ======= ===================
run commit     level     stage    WNS ps  TNS ps  hold ps   overflow   DRC     cell area um2
=== ========== ========= ======== ======= ======= ========= ========== ======= ===================
P1  a371cd2    nbf_tile  place    +21.4   0       --        --         --      8,048.7
P1  a371cd2    nbf_array place    +60.6   0       --        --         --      6,589.0 (own cells)
R1  5ab4223    nbf_tile  route    +7.7    0       +9.2 FF   0          0       9,489.6
S1  ea58886    nbf_tile  sign-off +10.4   0       +10.1 FF  --         0       9,491.2
S2  ea58886    nbf_tile  sign-off +10.4   0       +10.1 FF  --         0       9,491.2
               (whole,
               PASS)
R2  dddeeb7    nbf_array route    -28.7   -913.6  +1.8 FF   0          623     6,481.0 (own cells)
R2  dddeeb7    nbf_array sign-off -46.5   --      -413      --         --      --
               (slack              (func)          (shift)
               only)
R3  cb64938    nbf_array route    -6.5    -36.0   -6.2 FF   0          0       6,264.0 (own cells)
S3  66fb5e7    nbf_tile  sign-off +10.4   0       +11.5 FF  --         0       9,548.4
               (whole,
               PASS)
R4  66fb5e7    nbf_array route    +1.3    0       +3.6 FF   0          0       6,643.7 (own cells)
R4  66fb5e7    nbf_array sign-off -10.8   -13.8   +6.7 FF   --         --      --
               (slack)
R5a (tree)     nbf_array route    -10.2   -235.9  +6.0 FF   0          0       --
R5b (tree)     nbf_array route    -8.3    -48.4   +5.3 FF   0          0       --
R6  09c7dc2    nbf_array eco      +11.3   0       +8.1 FF   0          0       6,992.9 (own cells)
S4  09c7dc2    nbf_tile  sign-off +10.4   0       +11.5 FF  --         0       9,548.4
               (whole,
               PASS)
S5  bc74aa4    nbf_array sign-off +24.3   0       +7.0 FF   --         0       --
               (whole,
               stopped)
S6  92196f9    nbf_tile  sign-off +10.4   0       +11.5 FF  --         0       9,548.4
               (whole,
               PASS)
S7  13a4e4f    nbf_array sign-off +24.3   0       +7.0 FF   --         0       6,993.4 (own cells)
               (whole,
               PASS)
R7  8d12915    nbf_tile  eco      +23.6   0       +10.7 FF  0          0       8,582.3
R7  9b08b74    nbf_array eco      +3.8    0       +7.4 FF   0          0       --
S8  8d12915    nbf_tile  sign-off +25.4   0       +10.3 FF  --         0       8,582.3
               (whole,
               record
               only)
R8  (tree)     nbf_array global   -1.0    --      +12.7 FF  --         --      --
                         route    (in)            (in)
S9  9b08b74    nbf_tile  sign-off +25.4   0       +10.3 FF  --         0       8,582.3
               (clean,
               PASS)
S10 9b08b74    nbf_array sign-off +10.0   0       +6.6 FF   --         0       6,705.2 (own cells)
               (clean,
               PASS)
S11 9b08b74    nbf_tile  sign-off +25.4   0       +10.3 FF  --         0       8,582.3
               (release,
               PASS)
S12 9b08b74    nbf_array sign-off +10.0   0       +6.6 FF   --         0       6,705.2 (own cells)
               (release,
               PASS)
R10 9b08b74    both      measure  --      --      --        --         --      -- (clock trees of 1.0)
R11 4f56e3d    nbf_tile  cts      +19.7   0       +4.3 FF   --         --      -- (clock 187 ps)
R11 95b7468    nbf_array cts      +6.9    0       +5.8 FF   --         --      -- (clock 372 ps)
S13 5505d8b    nbf_tile  sign-off +18.8   0       +10.8 FF  --         0       8,507.1
               (whole,
               PASS)
S14 (tree)     nbf_array sign-off +25.2   0       +15.2 FF  --         --      --
               (slack,            (port)          (port)
               partial)
S15 (tree)     nbf_tile  sign-off +24.5   0       +8.3 FF   --         0       8,428.4
               (whole,
               record
               fails)
S16 95b7468    nbf_array sign-off +26.8   0       +16.1 FF  --         --      --
               (partial)          (port)          (port)
S17 95b7468    nbf_tile  sign-off +18.8   0       +10.5 FF  --         0       8,464.6
               (clean,
               PASS)
S18 95b7468    nbf_array sign-off +26.8   0       +9.2 FF   --         0       6,683.3 (own cells)
               (clean,
               PASS)
S19 4993a16    nbf_tile  sign-off +18.8   0       +10.5 FF  --         0       8,464.6
               (release,
               PASS)
S20 4993a16    nbf_array sign-off +26.8   0       +9.2 FF   --         0       6,683.3 (own cells)
               (release,
               PASS)
R13 65da633    eco1 top  eco      +24.6   0       +9.5 FF   0          0       --
S21 65da633    eco1 top  sign-off +27.2   0       +9.1 FF   --         --      --
               (partial,
               PASS)
S22 65da633    eco1 top  sign-off --      --      --        --         --      -- (power and IR
               (power,                                                         only)
               ir)
S23 65da633    eco1 top  sign-off --      --      --        --         --      -- (lock, design,
               (bench)                                                         bench: PASS)
S24 3be2817    nbf_tile  sign-off +18.8   0       +10.5 FF  --         0       8,464.6
               (clean,
               PASS)
S25 3be2817    nbf_array sign-off +26.8   0       +9.2 FF   --         0       6,683.3 (own cells)
               (clean,
               PASS)
S26 3be2817    eco1 top  sign-off +27.2   0       +9.1 FF   --         0       -- (4,756 cells
               (clean,                                                         added)
               PASS)
S27 3be2817    nbf_tile  sign-off --      --      --        --         --      -- (one core, not
               (release,                                                       ended)
               stopped)
S28 3be2817    nbf_tile  sign-off +18.8   0       +10.5 FF  --         0       8,464.6
               (release,
               PASS)
S29 3be2817    eco1 top  sign-off +27.2   0       +9.1 FF   --         0       -- (4,756 cells
               (release,                                                       added)
               PASS)
R15 9f584be    nbf_array eco      +26.5   0       +8.0 FF   0          0       -- (1.1's scripts on
                                                                               the folded RTL;
                                                                               stopped on one
                                                                               slew miss)
S30 9f584be    nbf_array sign-off --      --      --        --         --      -- (power 126.60 mW
               (power,                                                         with the tiles
               ir)                                                             added)
R16 (tree)     nbf_array cts to   --      --      --        --         --      -- (clock, spine,
                         eco                                                   SRAM clock and
                                                                               port tries)
S31 (tree)     nbf_array sign-off --      --      --        --         --      -- (power of one
               (power)                                                         try: 127.53 mW)
R17 563f221    nbf_array eco      +40.5   0       +10.7 FF  0          0       -- (41,476 cells)
S32 563f221    nbf_array sign-off --      --      --        --         --      -- (in the record)
               (whole)
R18 a615acb    both      clean    --      --      --        --         --      -- (cut off in the
                         run                                                   tile's sign-off)
R19 (tree)     nbf_array cts to   --      --      --        --         --      -- (SRAM clock feed
                         eco                                                   and hold cell
                                                                               tries)
R20 6397194    nbf_array eco      +51.9   0       +11.3 FF  0          0       -- (40,195 cells)
S33 6397194    nbf_array sign-off --      --      --        --         0       -- (placement,
               (partial)                                                       routing, power,
                                                                               IR, goals:
                                                                               placed 40,208,
                                                                               wire 1.226M um,
                                                                               tiles not
                                                                               counted)
S34 6397194    nbf_array sign-off --      --      --        --         --      -- (127.78 mW, IR
               (power,                                                         1.68%, the tiles
               ir)                                                             at 7.00 mW each)
R21 3fa224f    both      clean    --      --      --        --         --      -- (88.9 minutes)
                         run
S35 3fa224f    nbf_tile  sign-off +18.8   0       +10.5 FF  --         0       8,464.6
               (clean,
               release,
               PASS)
S36 3fa224f    nbf_array sign-off +55.8   0       +10.7 FF  --         0       6,658.2 (own cells,
               (clean,                                                         two goals open)
               OPEN)
S37 3fa224f    nbf_array sign-off +55.8   0       +10.7 FF  --         0       6,658.2 (fails on
               (release,                                                       the two open
               FAIL)                                                           goals)
S39 b0a3b76    nbf_array sign-off --      --      --        --         --      -- (bench FAIL:
               (design,                                                        core_reset, 8
               bench)                                                          STATUS reads
                                                                               0x00000001)
S40 be6d1c2    nbf_array sign-off --      --      --        --         --      -- (design, bench,
               (partial,                                                       coverage,
               PASS)                                                           mutants pass)
R22 53cbc17    nbf_array eco      +25.9   0       +11.0 FF  0          0       -- (41,127 cells)
S38 53cbc17    nbf_array sign-off +27.0   0       +10.9 FF  --         --      -- (placement,
               (partial,                                                       electrical,
               PASS)                                                           slack, clocks)
R23 f13be41    both      clean    --      --      --        --         --      -- (cut off in the
                         run                                                   tile's sign-off
                                                                               S41 when the
                                                                               machine was
                                                                               replaced)
R24 f13be41    both      clean    --      --      --        --         --      -- (89.6 minutes)
                         run
S42 f13be41    nbf_tile  sign-off +18.8   0       +10.5 FF  --         0       8,464.6
               (clean,
               release,
               PASS)
S43 f13be41    nbf_array sign-off +27.0   0       +10.9 FF  --         0       6,679.9 (own cells,
               (clean,                                                         three goals open)
               OPEN)
S44 f13be41    nbf_array sign-off +27.0   0       +10.9 FF  --         0       6,679.9 (fails on
               (release,                                                       the three open
               FAIL)                                                           goals)
R25 d0f0e28    nbf_array eco      +25.9   0       +11.0 FF  0          0       -- (1.4 rebuilt,
                                                                               41,127 cells)
R26 f44c3d7    nbf_array eco      +51.9   0       +11.3 FF  0          0       -- (1.3 rebuilt,
                                                                               40,208 cells)
R27 (tree)     nbf_array eco      +36.5   0       +11.0 FF  0          0       -- (39,534 cells)
R28 (tree)     nbf_array eco      +33.1   0       +5.2 FF   0          0       -- (38,377 cells,
                                                                               not kept)
R29 (tree)     nbf_array eco      +65.7   0       +10.6 FF  0          0       -- (39,546 cells)
R30 (tree)     nbf_array eco      +50.7   0       +10.1 FF  0          0       -- (39,521 cells)
R31 (tree)     nbf_array eco      +45.5   0       +11.3 FF  0          0       -- (38,957 cells,
                                                                               not kept)
R32 (tree)     nbf_array eco      +55.9   0       +10.1 FF  0          0       -- (39,446 cells,
                                                                               not kept)
R33 (tree)     nbf_array eco      +41.4   0       +11.2 FF  0          0       -- (39,068 cells)
S45 (tree)     nbf_array sign-off +43.0   0       +11.1 FF  --         --      6,636.6 (own cells;
               (partial,                                                       placement,
               PASS)                                                           electrical,
                                                                               slack, clocks)
R34 86c5bd3    both      eco      +41.4   0       +11.2 FF  0          0       -- (R33's DEF)
R35 e11e18e    both      clean    --      --      --        --         --      -- (107.2 minutes)
                         run
S46 e11e18e    nbf_tile  sign-off +18.8   0       +10.5 FF  --         0       8,464.6
               (clean,
               release,
               PASS)
S47 e11e18e    nbf_array sign-off +43.0   0       +11.1 FF  --         0       6,636.6 (own cells,
               (clean,                                                         two goals open)
               OPEN)
S48 e11e18e    nbf_array sign-off +43.0   0       +11.1 FF  --         0       6,636.6 (fails on
               (release,                                                       the two open
               FAIL)                                                           goals)
S49 (tree)     nbf_array sign-off --      --      --        --         --      -- (design: 13
               (partial,                                                       bench runs, at
               FAIL)                                                           most 12)
S50 (tree)     nbf_array sign-off --      --      --        --         --      -- (design and
               (partial,                                                       bench)
               PASS)
S51 (tree)     nbf_array sign-off --      --      --        --         --      -- (coverage and
               (partial,                                                       mutants, with
               PASS)                                                           the extra bench)
R36 088d668    both      clean    --      --      --        --         --      -- (88.6 minutes,
                         run                                                   R35's DEFs)
S52 088d668    nbf_tile  sign-off +18.8   0       +10.5 FF  --         0       8,464.6
               (clean,
               release,
               PASS)
S53 088d668    nbf_array sign-off +43.0   0       +11.1 FF  --         0       6,636.6 (own cells,
               (clean,                                                         two goals open)
               OPEN)
S54 088d668    nbf_array sign-off +43.0   0       +11.1 FF  --         0       6,636.6 (fails on
               (release,                                                       the two open
               FAIL)                                                           goals)
=== ========== ========= ======== ======= ======= ========= ========== ======= ===================

Records
-------

* ``p1_first_placement.rst``: the first synthesis and placement of both
  levels at full size.
* ``r1_tile_route.rst``: the tile's clock tree and routing, its sign-off
  run S1 and the whole run S2 that passed.
* ``r2_top_route.rst``: the top's clock tree and routing, which left router
  violations and a setup miss.
* ``r3_top_route_mended.rst``: notch-edge pins, tile snapping, shift
  crossings and port buffers mended; the top routes with no violation.
* ``r4_port_registers.rst``: port registers at the top's import and home
  inputs, and the tile's eco stage with its whole sign-off run S3.
* ``r5_force_port.rst``: the port register's decode and the force port's
  output register, and the OCV window that the long top tree opens at the
  ports.
* ``r6_clock_tree_eco.rst``: the shorter top tree, the top's eco stage and
  the whole sign-off runs of both levels.
* ``r7_hold_cells.rst``: scan chains linked by clock leaf and a small hold
  margin; the hold cells of both levels by cause, before and after.
* ``r8_top_trunk.rst``: a stronger top clock trunk, judged at global route
  and not kept.
* ``r9_clean_signoff.rst``: one ``make signoff`` from a fresh clone, with
  the tile's run S9 and the top's run S10, and our own checks.

* ``r10_clock_measure.rst``: the clock trees of release 1.0 measured by
  role, with clock power by role from S9 and S10.
* ``r11_clock_trees.rst``: the tries at both levels' clock trees, the pin
  at the notch corner, the tiles' own branch and the port margins, with
  the partial sign-off runs S14 and S16 and the tile's runs S13 and S15.
* ``r12_clean_signoff.rst``: one ``make signoff`` of release 1.1 from a
  fresh clone, with the tile's run S17 and the top's run S18, our own
  checks, and the release runs.
* ``r13_table_readback.rst``: the table read-back ECO of release 1.2 on
  the routed 1.1 top (R13) with its partial sign-off runs S21 to S23, and
  the clean run R14 of release 1.2 (S24 tile, S25 1.1 top, S26 ECO top),
  each step's time and peak memory, the local CI run C1, the tile's
  release run S27, stopped before its end, and the release runs S28 (tile)
  and S29 (ECO top).

* ``r15_recovery.rst``: release 1.3's top laid out again with the
  read-back in its RTL: the baseline R15 with 1.1's scripts and its
  partial sign-off run S30, the tries R16 at the clock tree, the spine,
  the SRAM clocks and the port paths, with S31, R17 with its
  sign-off run S32, the second round R19 at the SRAM clock feeds and the
  hold cells, the kept layout R20 with its partial runs S33 and S34, and
  the clean run R21 of release 1.3 (S35 tile, S36 top) with its release
  run S37.

* ``r16_status_mend.rst``: release 1.4: the ``STATUS`` mend with the
  bench runs S39 and S40, the routing checks of the last stages, the top
  laid out again (R22) with its partial run S38, the clean run R23 that
  the machine's replacement cut off, the clean run R24 of release 1.4
  (S42 tile, S43 top), its release run S44 and the local CI run C5.

* ``r17_top_relayout.rst``: release 1.5: the top laid out again without
  1.4's losses, with the rebuilds R25 and R26 of 1.4 and 1.3, the tries
  R27 to R33, the partial run S45, the build R34 of the kept scripts, and
  the clean run R35 of release 1.5 (S46 tile, S47 top) with its release
  run S48.

* ``r18_empty_head.rst``: release 1.6: the streamer fault that every run
  of 1.5 passed, the ``empty_head`` case and its runs S49 to S51, and the
  clean run R36 of release 1.6 (S52 tile, S53 top) with its release run
  S54, and the local CI run C6.

Runs marked (tree) were built from a working tree between two commits,
which their record names. "eco1 top" is ``nbf_array_eco1``, the ECO top of
release 1.2.
