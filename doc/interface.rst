SITATUNGA-NBF interface
=======================

This note gives what is seen at the ports and registers of ``nbf_array`` and
``nbf_tile``, with the outcome wherever two requests can meet on one address
or resource. Formats and the job flow are in ``specification.rst``.

A transfer on a valid and ready port happens at a rising edge of its clock
where both are high. Every ready and valid output comes from a register.

Array ports
-----------

==================== ===== ========= ==========================================
port                 dir   clock     meaning
==================== ===== ========= ==========================================
``core_clk``         in              core clock, 680 ps
``core_rst_n``       in    core_clk  synchronous reset of the core, active low
``fab_clk``          in              AHB clock, 2 ns
``fab_rst_n``        in    fab_clk   synchronous reset of the slave (HRESETn)
``imp_valid``        in    core_clk  an import beat is offered
``imp_ready``        out   core_clk  the import writer takes a beat
``imp_last``         in    core_clk  the beat ends its job
``imp_empty``        in    core_clk  with ``imp_last``: the beat holds no atom
                                     (an empty job)
``imp_data[127:0]``  in    core_clk  atom record
``hld_valid``        in    core_clk  a home word is offered
``hld_ready``        out   core_clk  the home buffer takes a word
``hld_data[127:0]``  in    core_clk  home word: a record, then a mask in
                                     [31:0], the rest ignored, for each atom
``frc_valid``        out   core_clk  a force record is offered
``frc_ready``        in    core_clk  the receiver takes it
``frc_data[115:0]``  out   core_clk  force record
``ahb_hsel``         in    fab_clk   AHB-Lite slave select
``ahb_haddr[12:0]``  in    fab_clk   byte address within the slave
``ahb_htrans[1:0]``  in    fab_clk   transfer type
``ahb_hwrite``       in    fab_clk   write
``ahb_hsize[2:0]``   in    fab_clk   size; only 2 (32 bits) is supported
``ahb_hwdata[31:0]`` in    fab_clk   write data
``ahb_hready``       in    fab_clk   the previous transfer ends
``ahb_hrdata[31:0]`` out   fab_clk   read data
``ahb_hreadyout``    out   fab_clk   this slave ends its data phase
``ahb_hresp``        out   fab_clk   0 OKAY, 1 ERROR
``scan_en``          in              scan shift enable
``scan_mode``        in              scan mode: clock gates open, and no
                                     reset from scan flops
``scan_in[16:0]``    in              chain inputs; 0 to 15 on ``core_clk``,
                                     16 on ``fab_clk``
``scan_out[16:0]``   out             chain outputs
==================== ===== ========= ==========================================

Import port
~~~~~~~~~~~

A job is a run of beats that ends with ``imp_last``. A beat with
``imp_empty`` (which is only read with ``imp_last``) is an empty job: it
carries no atom and its data is ignored. Beats are accepted in order into the
writer's import buffer through a two-entry port register, so that every
import input reaches only registers next to its pin. ``imp_ready`` comes from
a register: it is high in a cycle when, after the edge before, one entry of
the port register is free and ``CTRL.enable`` is 1. It is low while
``CTRL.enable`` is 0, while both entries are held because the writer's buffer
is full and the streamer has not released the other, and in reset. A beat
taken while ``imp_ready`` is high is never lost, and the port passes one beat
per cycle while the writer takes them. Each accepted beat is broadcast
exactly once.

The streamer holds job N until home set N is in, and the port takes beats
only while the buffers have room (259 from an empty array), so home set N
must not wait for import job N to be taken.

Home load port
~~~~~~~~~~~~~~

Home sets are written as 128 words each, for atom 0 to 63 the record and then
the mask. The home buffer holds two sets, and a two-entry port register in
front of it holds up to two more words, so that every home input reaches only
registers next to its pin. ``hld_ready`` comes from a register: it is high
in a cycle when, after the edge before, one entry of the port register is
free and ``CTRL.enable`` is 1. The port register passes words on only while
the buffer can take them, that is not while both halves of the buffer hold
sets not yet loaded into the tiles nor while the home loader reads the buffer
(it owns the SRAM for the 128 cycles of a bank load); so ``hld_ready`` may
stay high for up to two words in those cycles and then falls. It is low while
``CTRL.enable`` is 0, while both entries are held, and in reset. A word
written to a half is never lost to the loader: the loader reads a half only
when all 128 words of its set are in.

With fewer than eight tiles a set is still 128 words and a job 64 records;
atoms 8 x ``NUM_TILES`` to 63 are dropped and their records are all zero, tag
included.

Force port
~~~~~~~~~~

Records leave in job order, 64 per job, tile 0 slot 0 first. ``frc_valid``
stays high until the record is taken. The force buffer holds four jobs; while
it is full, the unloader waits and the tiles keep their banks.

With fewer than eight tiles a set is still 128 words and a job 64 records;
atoms 8 x ``NUM_TILES`` to 63 are dropped and their records are all zero, tag
included.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave answers IDLE and BUSY transfers with OKAY and no wait. Only word
accesses (``ahb_hsize`` = 2) to mapped, word-aligned addresses reach the
core. Every other access answers ERROR in the usual two cycles. An access to
a core register or to the table window waits while the request crosses to
``core_clk`` and back (``ahb_hreadyout`` low), then answers OKAY or ERROR.

======================== ===================================================
case                     answer
======================== ===================================================
``ahb_hsize`` not 2      ERROR, nothing changes
unmapped address         ERROR
core ready flag low      ERROR; an outstanding request is aborted with ERROR
access that a core reset ERROR, or OKAY as performed just before the reset or
meets                    right after it
table, ``CUTOFF`` or     ERROR while ``CTRL.enable`` is 1 or the array is
``INV_RC2`` write        not idle; nothing changes
table read               ERROR while ``CTRL.enable`` is 1 or the array is not
                         idle
access in the first      captured by the pin-reset address register, and
cycle after              answered once the slave and the core are ready
``fab_rst_n`` ends
======================== ===================================================

Registers
---------

Byte addresses within the slave. Every register is 32 bits; unnamed bits
read 0 and ignore writes.

========== ========= ==== =======================================================
address    name      type fields
========== ========= ==== =======================================================
0x000      CTRL      RW   [0] enable: 1 lets the array accept and stream jobs
0x004      STATUS    RO   [0] idle, [1] core ready (as the slave sees it)
0x008      CUTOFF    RW   [15:0] coarse cutoff in position units
0x00C      INV_RC2   RW   [15:0] 1/rc^2, so that s = r^2 x INV_RC2 / 2^47
0x010      TABLE_SEL RW   [2:0] table SRAM that a table read returns (0 to 7);
                          release 1.2 and later, unmapped in 1.1
0x1000 +   TABLE     RW   segment n (0 to 255), word w (0 to 3) at 0x1000 +
16n + 4w                  16n + 4w, bits [32w+31 : 32w] of the segment's word
========== ========= ==== =======================================================

A write to ``STATUS`` answers OKAY and changes nothing.

All core registers reset to 0 on a core reset. The array is idle when the
import port register and the import buffers are empty, no job is open at the streamer, no bank load is in
progress, and every started job has been unloaded.

Table writes: words 0 to 2 of a segment go to holding registers, and a write
of word 3 writes the whole 128-bit word into every table SRAM at once. The
holding registers carry no reset, so a segment is written with its four
words in order, word 3 last. A table write always goes to all eight SRAMs,
whatever ``TABLE_SEL`` holds.

A table read returns word w of the table SRAM that ``TABLE_SEL`` names, so
the host can read back each of the eight copies (SRAM k feeds tile k). Only
that SRAM is read. In 1.1 there is no ``TABLE_SEL`` and a table read returns
table SRAM 0, which is what 1.2 does with ``TABLE_SEL`` at its reset value.

``TABLE_SEL`` is a core register like ``CTRL``. It resets to 0 on a core
reset and keeps its value through a fab reset alone. It can be written at any
time, also while ``CTRL.enable`` is 1 or the array is busy, because it only
steers table reads, and those answer ERROR in that state. Bits [31:3] read 0
and ignore writes.

The host path serves one access at a time, in order, and a table read uses
the value that ``TABLE_SEL`` holds when the core serves the read. That is the
data of the last ``TABLE_SEL`` write answered with OKAY, or 0 if a core reset
came after that write. A write that answered ERROR changed nothing. Note that
a write which the core performed just before a core reset still answers OKAY
(the acknowledge carries no reset) while the reset returns ``TABLE_SEL`` to
0. A ``TABLE_SEL`` write cut by a fab reset may or may not have taken effect,
as for any register write. After either reset, software reads ``TABLE_SEL``
back, or writes it again, before the next table read.

A table read cut by a core reset answers either ERROR or OKAY with word w of
the SRAM that ``TABLE_SEL`` named when the core served the read, never with
another SRAM's word. The select is read twice, at the SRAM's enable and at
the host read register, and ``TABLE_SEL`` is cleared by the same reset as the
register block's busy flag. A read that sees the select change in between
has therefore lost its busy flag and is never answered by the core, so the
slave aborts it with ERROR.

The array is built with eight tiles, so every value of ``TABLE_SEL`` names a
table SRAM. A build with fewer tiles (the sizing parameter allows five) would
need a range check on the select, which 1.2 does not have.

============================== ================================================
case                           outcome
============================== ================================================
``TABLE_SEL`` read or write,   OKAY
any state of ``CTRL.enable``
and of the array
``TABLE_SEL`` access with      ERROR, nothing changes
``ahb_hsize`` not 2
``TABLE_SEL`` access while the ERROR, nothing changes
core ready flag is low
table read, ``TABLE_SEL`` = k  word w of table SRAM k; ERROR while
                               ``CTRL.enable`` is 1 or the array is not idle
table write                    all eight table SRAMs; ERROR while
                               ``CTRL.enable`` is 1 or the array is not idle
``TABLE_SEL`` written between  the second read uses the new value
two table reads
access after a core reset      ERROR until the slave sees the core ready
                               flag set again, as for every core access
first access that the core     ``TABLE_SEL`` reads 0 and a table read returns
serves after a core reset      table SRAM 0
first access after a fab       ``TABLE_SEL`` holds its value from before the
reset alone ends               reset (unless a write was cut by it)
table read cut by a core       ERROR, or OKAY with the word of the SRAM that
reset                          ``TABLE_SEL`` named
0x014 to 0x0FFC                unmapped: ERROR
============================== ================================================

Tile ports
----------

Every functional input is registered next to its pin, and every output comes
from a register. The tile's own reset input is registered too.

===================== ===== =====================================================
port                  dir   meaning
===================== ===== =====================================================
``core_clk``          in    clock, not registered
``core_rst_n``        in    reset from the top's tree, active low
``scan_en``           in    not registered
``scan_mode``         in    not registered
``scan_in[3:0]``      in    chain inputs
``scan_out[3:0]``     out   chain outputs
``bc_valid``          in    an atom is broadcast
``bc_last``           in    end of job; with ``bc_valid`` low, an empty job's
                            flag alone
``bc_data[127:0]``    in    atom record
``hl_valid``          in    a home word for this tile
``hl_bank``           in    bank written
``hl_slot[2:0]``      in    slot written
``hl_beat``           in    0 record, 1 mask (in [31:0])
``hl_data[127:0]``    in    home word
``tbl_read``          out   a table read is wanted (the SRAM's enable)
``tbl_index[7:0]``    out   table segment
``tbl_coef[119:0]``   in    the segment's coefficients, 7 cycles after
                            ``tbl_index``
``unl_req``           in    unload one slot
``unl_bank``          in    bank to unload
``unl_slot[2:0]``     in    slot to unload
``unl_data[115:0]``   out   force record of that slot
``pq_stall``          out   the pair queue has at most R free entries
``done[1:0]``         out   bank b is done (level, held until bank b is written)
``cfg_cutoff[15:0]``  in    coarse cutoff, static while enabled
``cfg_inv_rc2[15:0]`` in    1/rc^2, static while enabled
===================== ===== =====================================================

Timing at the tile ports, in clock edges:

- Broadcast: the tile's input register takes ``bc_`` at edge E; the atom is
  matched in the bank that is current at that point of the stream.
- Table: ``tbl_index`` and ``tbl_read`` change at edge E; the tile's input
  register takes the matching ``tbl_coef`` at edge E + 7. The coefficients
  that arrive where ``tbl_read`` was low are undefined and never used.
- Unload: the top's register drives ``unl_req`` from edge E; the tile's input
  register takes it at E + 1, and ``unl_data`` holds the record from edge E +
  2, so a top register takes it at edge E + 3. ``unl_data`` is undefined
  where no request was made.
- ``done[b]`` rises once the end flag of bank b has passed the match stage and
  the bank's last pair has been accumulated. It falls when a record is
  written into bank b. After reset both are 0.

Ordering at shared resources
----------------------------

============================= ===============================================
resource                      outcome
============================= ===============================================
home buffer: port write and   the loader owns the SRAM for a whole bank load
loader read                   and the port register holds the words that
                              arrive meanwhile; a half is
                              written only while it is free, and read only
                              when its set is complete
import buffer: fill and       the writer and the streamer always use
broadcast                     different buffers; they swap when the
                              streamer's buffer is drained and the other
                              holds an entry
force buffer: unload write    the unloader has the SRAM first; the drain reads
and drain                     in cycles without an unload write, and the
                              unloader waits while the buffer is full
table SRAM: tile read and     writes happen only while the array is idle, so
AHB write                     no tile reads then
table SRAM: tile read and     host reads are served only while the array is
AHB read                      idle and ``CTRL.enable`` is 0, so no tile reads
                              then; otherwise the read answers ERROR and no
                              SRAM is read for it
tile bank: unload and reload  the loader writes bank b only after the
                              unloader has read all 64 slots of it
accumulator: pair result and  writing a slot's record clears its
record write                  accumulators; a bank is written only while no
                              pair of it is outstanding
CTRL.enable cleared in a job  the streamer stops at the next entry; matched
                              pairs finish; the job resumes when enable is
                              set again, and table and cutoff writes answer
                              ERROR until the array is idle
============================= ===============================================
