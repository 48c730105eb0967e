P1: first synthesis and placement at full size
==============================================

Run on commit ``a371cd2`` with ``make top-place`` (4 threads), 2 min 32 s
for both levels from synthesis on. No stage was reused.

First synthesis
---------------

=========== ======== ======== =========== ====== ====== ======
level       cells    flops    clock gates LVT    SLVT   share
=========== ======== ======== =========== ====== ====== ======
nbf_tile    40,878   12,465   146         34,570 6,308  15.4%
nbf_array   21,777   9,566    97          21,707 70     0.3%
=========== ======== ======== =========== ====== ====== ======

The tile is 7.6% over the 38,000 estimate. The force pipeline alone is about
15,000 cells, and keeping every register under its RTL name costs about 5%.
The top's own logic is 22% under the 28,000 estimate, before the SRAM hold
buffers. Eight tiles and the top give 348,800 cells at synthesis, against
307,900 with seven, so ``NUM_TILES`` stays at 8, the nearer to 330,000.

Outline
-------

The tile's core was sized at 68% of the synthesized area plus the scan flops
(8,077.5 um2, so 11,879 um2 of core). At 1:2 that gives 286 rows by 2,849
sites, a die of 154.9 x 78.8 um. This is larger than the plan's 135 x 68 um,
and the top follows it: a bounding box of 632.2 x 410.7 um (1.54:1) with a
notch of 321.1 x 205.2 um, 193,719 um2 in all. The die is a polygon, so rows
follow the L and nothing can be placed in the notch.

Placement
---------

Both levels met the period with ideal clocks, scan flops and clock gates
in. From ``worst_paths.tsv`` of each stage:

============================================ ======= ====== ==== ==========
end register                                 slack   levels wire buffers ps
============================================ ======= ====== ==== ==========
tile ``u_force_pipe.g_term[1].u_term.h1``    +21.4   23     16   0
tile ``u_force_pipe.g_force[1].high_carry``  +21.5   10     21   68
top ``u_home.hld_ready_q`` (from hld_valid)  +60.6   6      80   30
top tile 5 ``cfg_inv_rc2`` (from u_regs)     +68.0   1      71   337
============================================ ======= ====== ==== ==========

The tile's worst paths are logic, not wire: the Horner steps and the force
products, each already split over two stages. The top's worst paths are an
input port path and the configuration wires that cross the block to the far
tiles. Tile placement reached 68.1% utilization and the SLVT share fell to
8.5% after repair.

Not judged in this run: hold (no tree), routing, IR drop with real power.
