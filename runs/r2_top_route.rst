R2: top clock tree and routing
==============================

R2 ran ``make top-route`` on commit ``dddeeb7`` (4 threads): placement 100 s,
clock tree 76 s, routing 140 s (detailed route 79 s).

The SRAM clock pins were taken off ``core_clk`` before the tree and joined
after it, each through its own BUFx8 fed two levels above an ungated leaf;
joined straight to a far leaf they were 80 ps late at FF. The tree is
balanced to the tiles' insertion delay from their views, so the top's
registers sit near 589 ps at SS:

========= ====== ============ ============ ===================
clock     corner mean         range        port register spread
========= ====== ============ ============ ===================
core_clk  SS     588.9 ps     575 to 617   9.6 ps
core_clk  FF     354.3 ps     339 to 375   11.6 ps
fab_clk   SS     81.6 ps      0.6 ps       0.3 ps
========= ====== ============ ============ ===================

Hold repair added 5,503 hold cells, 5,202 of them delay cells, inside the
8,000 budgeted for the SRAMs' 50 ps hold. Global route had no overflow
against the real capacity. Detailed route stopped after 4 iterations with
623 violations, since the count no longer fell:

* About 500 at the ``imp_`` and ``frc_`` ports on the notch edges, a short
  and an end-of-line each: the pins touch the notch outline, which the router
  takes as an obstruction.
* About 120 on M5 and M6 at the port edges of tiles 1 and 3, whose y
  positions are off the 0.27 um row grid; tiles 0 and 2 are on it and have
  none.

Timing after extraction (router): SS setup -28.7 ps (TNS -913.6), FF hold
+1.8 ps. The sign-off slack check on the same layout read:

.. code-block:: text

   FAIL slack: setup/func/SS -46.5 ps on 376 endpoints
               hold/shift/{SS,TT,FF} worst -413 ps on 193 endpoints
   FAIL electrical: hld_valid, imp_empty, imp_last have no port buffer
   PASS placement

The setup misses are port paths that enter the SRAMs directly (``imp_`` and
``hld_`` into ``wd_in``, ``we_in``, ``ce_in`` and ``addr_in``), and
``frc_ready`` into a clock-gate enable. The hold cells that these paths need
at FF cost setup at SS. Registering those inputs ahead of the SRAMs in the
RTL is the fix we would make first. The shift-mode hold misses are
``fab_clk`` to ``core_clk`` crossings that the shift constraints do not
bound. Repair removed the three port buffers.

Spine report (``make nbf_array-spine``; setup at SS, hold at FF, wire from
the last spine flop to the tile's pins, counted per tile):

==== ========= ======== ========= ========= ======== =========
tile bc setup  bc hold  bc wire   tbl setup tbl hold tbl wire
==== ========= ======== ========= ========= ======== =========
0    297.0 ps  59.1 ps  4,620 um  309.6 ps  59.4 ps  2,686 um
1    296.8 ps  60.0 ps  4,782 um  304.1 ps  57.5 ps  2,976 um
2    306.8 ps  56.2 ps  4,575 um  301.6 ps  52.9 ps  4,029 um
3    306.4 ps  55.7 ps  4,512 um  327.8 ps  50.1 ps  2,769 um
4    172.5 ps  96.9 ps  19,172 um 325.2 ps  51.7 ps  1,957 um
5    159.6 ps  100.0 ps 20,883 um 280.9 ps  52.4 ps  1,779 um
6    173.7 ps  89.6 ps  19,141 um 338.5 ps  51.2 ps  2,372 um
7    161.3 ps  97.6 ps  20,976 um 317.0 ps  52.5 ps  1,844 um
==== ========= ======== ========= ========= ======== =========

The broadcast to tooth R1 (tiles 4 to 7) is the longest wire, as its tooth
runs across the lower right, and it still has 160 ps of setup slack. Figures
that rest on the SRAM views are estimates, as those views are typical only.
Not run on this layout: equivalence, grid, IR, DRC and LVS.
