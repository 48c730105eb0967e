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
=== ========== ========= ======== ======= ======= ========= ========== ======= ===================

Records
-------

* ``p1_first_placement.rst``: the first synthesis and placement of both
  levels at full size.
