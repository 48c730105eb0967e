R4: port registers at the top, functional hold at the tile
==========================================================

R4 is the first build after two changes, from a new machine with an empty
build folder: the top registers every import and home input next to its
pin (``nbf_input_port``, commit ``40d90c9``), and the tile has an eco stage
that repairs hold on its routed wires in the functional view (commit
``66fb5e7``). S3 is the whole sign-off run of that tile.

Tile
----

Flat timing of the routed tile (our own check, first run) read FF hold
-5.5 ps in ``func`` on the force pipe's adder carries, where the route
stage had read +9.2 ps. With ``scan_en`` and ``scan_mode`` held by case
analysis, the timer takes full-adder inputs that share one signal as
switching together, 15 to 20 ps faster per arc. The route stage times the
flow's constraints, with the scan enables free, and never saw it. The eco
stage reads the functional constraints, repairs hold with a 5 ps margin and
routes the changed nets again.

========================== =============== ===============
figure                     R1 (route)      S3 (eco)
========================== =============== ===============
func FF hold, router       -5.5 ps         +11.9 ps
SS setup, sign-off         +10.4 ps        +10.4 ps
FF hold, sign-off          +10.1 ps        +11.5 ps
cells placed               58,225          59,013
router violations          0               0
verdict                    PASS (S2)       PASS, 27 checks
========================== =============== ===============

S3 also gave 8.54 mW at TT from the workload, 0.10% static IR drop, and
mutants at 96.7% (all) and 90% (control).

Top
---

The router read SS setup +1.3 ps and FF hold +3.6 ps. The sign-off timing
check (``--only slack,electrical,crossings``) read func SS setup -10.8 ps on
3 endpoints, all from ``hld_valid`` into the new port register:

::

  Startpoint: hld_valid (input port clocked by core_clk)
  Endpoint: u_hld_port.in_ready_q$_DFF_P_
      0.3050    0.9310 ^ input external delay
      0.0089    0.9399 ^ hld_valid (in)
      0.0358    1.0107 ^ rebuffer15628/Y (BUFx2_ASAP7_75t_SL)
      0.0158    1.0265 v _34477_/Y (NAND2x1_ASAP7_75t_SL)
      0.0367    1.0632 ^ _34478_/CON (FAx1_ASAP7_75t_L)
      0.0765    1.1397 ^ _34480_/SN (FAx1_ASAP7_75t_L)
      0.0383    1.1779 ^ _35433_/Y (OA21x2_ASAP7_75t_L)
                1.1984   data arrival time
                1.1877   data required time
               -0.0108   slack (VIOLATED)

The port register's ready was computed from ``count + put - take``, which
synthesis built from full adders. FF hold was +6.7 ps in sign-off, and the
SRAM hold misses of R3 were gone. Our flat timing read SS setup -3.4 ps from
``frc_ready`` into the force port's output register and FF hold -1.6 ps at
``scan_out``, both port paths.

The crossings check failed on 942 unlisted crossings of the AHB handshake,
since the configuration had no ``[[crossing]]`` entries yet; they were added
after this run.

What followed: R5 decodes the port register's ready without an adder and
moves the force port's output into the same kind of register.
