Notes
-----

The broadcast wire of each tile of tooth R1 (tiles 4 to 7) is about four
times that of a left-column tile. A left-column tooth serves two tiles,
whose broadcast pins face each other across the 25 um channel a few
microns from the tooth's last stage, so each of the 130 broadcast nets is
about 35 um long. Tooth R1 serves four tiles, two in a row on each side of
its channel, and each broadcast net from its last stage (at x 492 to
506 um) reaches the pins of all four, which lie about 165 um apart along
the channel. The table counts such a net once for every tile it feeds. The
longer nets cost R1 about 100 ps of broadcast setup slack, and R1 still
keeps more than 160 ps at SS.

The table return runs from each table SRAM, at the root of its tile's
tooth in the trunk, through the coefficient stages to one tile, so its
wire stays between 1,800 and 4,000 um for every tile, and its setup slack
at SS is between 237 and 310 ps.

Hold is met with more than 54 ps on both spines. Neither spine holds the
least slack of the top, which lies at its own ports.
