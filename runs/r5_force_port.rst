R5: port register decode and the force port's output
====================================================

R5 is two top builds with the RTL of commit ``66f4724`` taken in two steps,
and a route stage that aimed at 10 ps of setup and 8 ps of hold margin
(a working tree between ``66f4724`` and ``09c7dc2``).

R5a decoded the port register's ready and count from put and take, which
took the adder off ``hld_valid``. The router then read SS setup -10.2 ps from
``frc_ready`` into the force port's 116 output flops: their load enable had
been merged by synthesis into the FIFO's head selection, so ``frc_ready``
passed ten cells and an ``OA332`` before every D pin. R5b moved the force
port's output into a third port register (``nbf_port_register``), so
``frc_ready`` moves only its pointers and count.

The router read R5b at SS setup -8.3 ps, now on ``hld_data`` into the port
register's entries. These paths carried hold cells from the FF repair that
cost 220 ps at SS:

::

  Startpoint: hld_data[100] (input port clocked by core_clk)
  Endpoint: u_hld_port.g_entry[1].entry_q[100]$_DFF_P_
   305.0 1022.7 v input external delay
  37.9 1071.0 v rebuffer1/Y (BUFx2_ASAP7_75t_L)
  77.2 1148.2 v hold23433/Y (HB4xp67_ASAP7_75t_L)
  30.0 1178.2 v hold23922/Y (HB1xp67_ASAP7_75t_L)
  82.7 1260.9 v hold23434/Y (HB4xp67_ASAP7_75t_L)
  30.4 1291.3 v hold29760/Y (HB1xp67_ASAP7_75t_L)

A port path is timed from the register nearest the mean clock arrival, with
no shared clock path to credit, so 5% OCV on the tree's latency opens a
window on both sides of every port path. The tree builder had made 19
levels, from 426 to 708 ps at SS. Our flat timing read the same layout at
-10.7 ps from the output register's read pointer to ``frc_data``, and the
router's own view of that path read +51.1 ps with 57.3 ps of clock
reconvergence credit; the flat session takes its reference register among
the tiles' registers too.

============================ ============ ============ ============
figure                       R4           R5a          R5b
============================ ============ ============ ============
SS setup (router)            +1.3 ps      -10.2 ps     -8.3 ps
FF hold (router)             +3.6 ps      +6.0 ps      +5.3 ps
top clock tree at SS         --           --           426-708 ps,
                                                       19 levels
flat SS setup, all paths     -3.4 ps      -11.5 ps     -10.7 ps
flat core_clk skew, SS       37.0 ps      67.6 ps      57.4 ps
============================ ============ ============ ============

What followed: R6 lets the tree builder use larger buffers, keeps the hold
margin at 5 ps, and adds an eco stage at the top; the flat check judges
register paths and reports port paths, which the sign-off command times
at the top against its own registers.
