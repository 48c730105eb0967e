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
