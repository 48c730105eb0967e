R3: top routing mended
======================

R3 ran ``make all`` after four fixes to the top flow and its shift
constraints (commit ``cb64938``), rebuilding the top from its
floorplan in 6 min 5 s.

Causes and fixes, from R2's reports:

* The polygonal die puts an obstruction over the notch on every layer. The
  router's check of R2 showed one short and one end-of-line violation at
  each of the 132 ``imp_`` and 118 ``frc_`` pins, against that obstruction
  (``net:imp_data[0] obstruction: (311.0400, 208.18) on Layer M4``). Pins
  moved 1 nm or 30 nm inside still broke spacing, and would leave the
  notch edge. The notch obstructions on M4 and M5 now take no spacing, so
  the notch edges act as the die's straight edges do.
* Tiles 1 and 3 sat off the 0.27 um row grid. Snapped alone, they still left
  83 violations, all shorts to the M6 straps, which repeat every 2.7 um and
  ran along their port edges. Tiles are now placed on the row, site and M5
  track grids with each port edge at least 1.35 um from the next M6 strap
  outside it. Teeth L1 and L2 grew from 24 to 25.1 and 25.4 um; the outline
  is unchanged.
* The shift constraints had no bounds on the crossings, so the sign-off
  timing of R2 read -413 ps of hold in shift on ``fab_clk`` to ``core_clk``
  paths. They now have the same ``set_max_delay`` and hold false paths as the
  functional ones, each with its reason.
* Repair left ``hld_valid``, ``imp_empty`` and ``imp_last`` without a port
  buffer. Every switching port now gets its own buffer after port buffering,
  and all 504 are held through the later repairs.

============================ ============== ==============
figure                       R2             R3
============================ ============== ==============
router violations            623            0
SS setup WNS / TNS (router)  -28.7 / -913.6 -6.5 / -36.0
FF hold WNS / TNS (router)   +1.8 / 0       -6.2 / -112.5
shift hold across clocks     -413 ps        +20.1 ps
ports without a buffer       3              0 of 504
top cells, routed            45,234         43,273
============================ ============== ==============

Sign-off timing on this layout (``--only slack,electrical``, stopped after
func SS, TT and FF and shift SS) read func SS setup +11.3 ps and func FF hold
-14.0 ps on 222 endpoints at ``u_home.u_ram.u_ram/wd_in``, +0.7 ps at global
route. Shift FF and TT and the electrical check did not run.

What is left is the port paths that reach SRAM inputs or a clock gate with
no register between (``hld_data`` into the home buffer, ``imp_valid`` into an
import buffer, ``frc_ready`` into the force port's clock gate): their hold
cells at FF cost setup at SS. Registering those inputs in the RTL is the fix
we would make first; it is listed in ``signoff/pending``.
