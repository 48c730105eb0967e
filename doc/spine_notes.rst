Notes
-----

We find both routes in the routed netlist. Every SRAM's read data is
followed forward through gates to register data pins, register by
register, and each tile's ``bc_`` and ``tbl_`` input pins are then traced
back along those links to their SRAM. Scan inputs are not followed, and
the scan enable is held low as in the functional mode. A stage is one
register-to-register step of a route, and its row covers that tile's bits
only:

- Setup slack is the worst at SS and hold slack the worst at FF over the
  stage's end pins, timed only from the stage's own start registers.
- The last stage ends at the tile pins, where the tile's Liberty view
  holds the setup and hold of its input register.
- Wire is the routed length of every net that lies on a path from the
  stage's start registers to its end pins, buffers included. A net is
  counted whole for each tile that it serves, so the trunk stages count
  the same nets for all eight tiles, and a tooth's stages count the same
  nets for each of its tiles. Per-tile totals therefore overlap and must
  not be added up across tiles. A net that also carries a scan chain
  branch, or table 0's read data to the host read register, is counted
  whole as well.

The broadcast route carries the 128 ``bc_data`` bits in 6 stages. Stage 1
starts at both import buffer SRAMs, because the streamer reads either one
through a 2:1 select, and the select register's own path is not in the
table. The stages then end at ``trunk1_q``, ``trunk2_q``, ``tooth3_q``,
``tooth4_q``, ``tooth5_q`` and the tile pins, which matches the 6 cycles
of the specification. ``bc_valid`` and ``bc_last`` start at the streamer's
read registers, not at an SRAM, and are not in the tables.

The table return carries the 120 ``tbl_coef`` bits in 4 stages, from the
tile's own table SRAM through ``coef4_q``, ``coef5_q`` and ``coef6_q`` to
the tile pins. The index path out, from ``tbl_index`` through ``index1_q``
and ``index2_q`` to the SRAM address, is traced only to check the round
trip, which is 3 + 4 = 7 edges for every tile. It is not timed, and its
wire is not in the totals.

The script stops with an error, and writes no report, if a pin of a route
is not reached from an SRAM, a register on a route has two feeders, the
bits of a route differ in stage count, a latency is not 6 (broadcast) or 7
(table round trip), an end pin has no timed path at either corner, or a
net of a route has no routed wire.

On the release 1.1 top, the broadcast closes on stage 3, from
``trunk2_q`` to the first stage of the tooth, for tooth R1 and tooth L1:

- For tooth R1 (tiles 4 to 7) this stage keeps 136.8 ps at SS. It runs
  from ``trunk2_q`` in the trunk beside the notch to ``tooth3_q`` below
  it. The 1.0 top kept 117.0 ps there.
- For tooth L1 (tiles 0 and 1) stage 3 keeps 250.5 ps.
- For tooth L2 (tiles 2 and 3) the last hop is the worst stage, at 262.2
  and 262.5 ps.

The broadcast wire per tile is 68,006 um for L2, 90,320 um for L1 and
128,309 to 131,135 um for R1. Stages 1 and 2 in the trunk are the same
for every tile, at 310.6 and 372.2 ps of setup slack.

The table return keeps 275.5 ps or more at SS. Its worst stage is the last
hop for tiles 0 to 6 (280.2 ps at tile 1) and ``coef5_q`` to ``coef6_q``
for tile 7 (275.5 ps). Its wire runs from 20,860 um (tile 4) to 49,394 um
(tile 7) per tile.

Hold at FF is met on every stage. The least is 20.3 ps on the broadcast
(tooth L2, ``tooth4_q`` to ``tooth5_q``) and 20.4 ps on the table return
(tile 4, ``coef4_q`` to ``coef5_q``). Both routes keep far more setup
slack than the top's worst path, the ``frc_ready`` port.
