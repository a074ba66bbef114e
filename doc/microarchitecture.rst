.. ----------------------------------------------------------------------
.. microarchitecture.rst
.. Unit partition and internal interfaces
.. ----------------------------------------------------------------------

==================================
Annatto-DCS microarchitecture
==================================

1 Conventions
=============

Every module is clocked by ``clk`` on the rising edge. ``rst_n`` inside a
slice or the top is the synchronized reset (``rst_sync_n``), used as a
synchronous reset by every functional flip-flop. Each reset synchronizer
samples the raw ``rst_n`` as data, on assertion as well as on release, so
``rst_sync_n`` changes only just after a clock edge. Only the TAP and its
synchronizers use asynchronous resets. Every valid and ready output of
the block, and ``codec_req_valid`` of a slice, is ANDed with
``rst_sync_n``, so it goes low one edge before the logic behind it is
reset. With ``scan_mode`` high ``rst_sync_n`` is ``rst_n`` itself.

The package ``dcs_pkg`` (``rtl/dcs_pkg.sv``) holds the widths, the
operation and status codes, and the functions of both SEC-DED codes:
``ecc288_encode``, ``ecc288_syndrome`` and ``ecc288_correct``, and
``ecc72_encode`` and ``ecc72_decode``. The parameter
``TRACKER_LINES`` (default 64) is a parameter of ``dcs_slice`` with its
default taken from the package; ``ENTRY_W`` is 6.

2 Slice
=======

2.1 Data flow
-------------

A request enters one of the three slots of the request queue in
``dcs_request`` at the L2 edge. In the next cycle the new slot is
checked against the live entries' sets and the slots ahead of it, so a
request can be allocated in its second cycle, and a head that collided
is checked again in any cycle without a new slot. Two slots are in use
at the full rate, and the third lets ``l2_req_ready`` come from a
flip-flop that is set while a slot will be free. At the head of the
queue the request is given a tracker entry, written to the tracker register file (its address,
identifier and mask) and, for a WRITE or FILL, its data is written to the
write buffer at ``{entry, sector}``. A request whose home bit is set goes
to the fallback engine in ``dcs_tracker``; any other issues its HBM reads
at once from the head (one sector per cycle).

Read beats arrive at R0 in ``dcs_decode``. The R0 tag addresses the
register file, whose read data (the request's tag) joins the beat at
stage 2. Stage 3 compares tags and ``dcs_tracker`` classifies the beat
(HIT, MISS, VICTIM or no response) using the entry's flags. A beat with a
double error gets no response there. It is recorded in the entry, which
then goes to the fallback engine. The response, if any, goes to
``dcs_return_buffer``, which loads R4 directly when it is free and the
queue is empty, and otherwise queues the beat. Side responses (DONE, map
MISS, fallback HIT and POISON, CONFIG) wait in their own registers in
``dcs_tracker`` and take R4 in a cycle in which no beat needs it.

A WRITE or FILL entry waits until both its beats have passed stage 3 and
each of its victims has been transferred to L2. The write issuer in
``dcs_tracker`` then issues its HBM writes, one sector a cycle, through
``dcs_write_encoder``, which reads the write buffer and builds the beat.
The DONE follows once the controller has taken the writes.

2.2 HBM command arbitration
---------------------------

One command is issued per cycle, from the two-slot command queue in
``dcs_write_encoder``. The fallback engine has first claim, then the
write issuer, then the head of the request queue. A read is issued only
when the return buffer has space reserved for its beat.

2.3 Interfaces between slice units
----------------------------------

``dcs_decode`` to ``dcs_tracker`` (stage 0 and stage 3):

=====================  ===  =====  ======================================
Signal                 Dir  Width  Meaning
=====================  ===  =====  ======================================
``r0_valid``           out  1      a beat is in R0 (quiet time drops it)
``r0_entry``           out  6      entry of the beat in R0
``r0_sector``          out  1      sector of the beat in R0
``r0_data``            out  288    the raw beat in R0 (fallback beats)
``rf_raddr``           out  6      register file read address (= r0_entry)
``rf_rdata``           in   64     register file data, one cycle later
``s3_valid``           out  1      a beat is in R3
``s3_entry``           out  6      its entry
``s3_sector``          out  1      its sector
``s3_data``            out  256    corrected data
``s3_tag``             out  19     corrected tag
``s3_line_valid``      out  1      corrected line valid bit
``s3_sector_valid``    out  1      corrected sector valid bit
``s3_sector_dirty``    out  1      corrected sector dirty bit
``s3_corrected``       out  1      a single error was corrected
``s3_double``          out  1      uncorrectable
``s3_tag_match``       out  1      ``s3_tag`` equals the request's tag
``s3_fallback``        out  1      the beat is a fallback beat (from
                                   ``r0_fallback``, carried along)
``r0_fallback``        in   1      tracker: entry of R0 is in fallback
=====================  ===  =====  ======================================

The register file word is ``{mask[1:0], op[1:0], id[7:0], reserved,
tag[18:0], set[23:0]}`` with the set in bits 23:0 and the tag in bits
42:24. Stage 2 registers ``rf_rdata[42:24]`` and stage 3 compares it.

``dcs_tracker`` to ``dcs_return_buffer``:

=====================  ===  =====  ======================================
Signal                 Dir  Width  Meaning
=====================  ===  =====  ======================================
``beat_valid``         in   1      stage 3 beat gives a response
``beat_entry``         in   6
``beat_sector``        in   1
``beat_status``        in   4
``beat_tag``           in   19
``beat_data``          in   256
``side_valid``         in   1      a side response is offered
``side_id``            in   8
``side_sector``        in   1
``side_status``        in   4
``side_tag``           in   19
``side_data``          in   256
``side_taken``         out  1      the side response was loaded into R4
``id_entry``           out  6      entry whose identifier is needed: the
                                   slot after the head, or the arriving
                                   beat when fewer than two are queued
``id_value``           in   8      tracker: identifier of ``id_entry``
                                   (combinational from entry flip-flops)
``loaded_valid``       out  1      a beat response was loaded into R4
``loaded_entry``       out  6      its entry
``reserve``            in   1      a read was issued: reserve one slot
``unreserve``          in   1      a stage 3 beat gives no response
``space``              out  1      a slot can be reserved this cycle
``empty``              out  1      no queued beat and R4 empty
=====================  ===  =====  ======================================

The return buffer holds a 128-beat queue striped over two 64x256 banks in
arrival order (slot i in bank i mod 2 at address i div 2), with each
queued beat's entry, sector, status and tag in flip-flops. A beat
bypasses to R4 when the queue is empty and R4 is empty or is being taken
by L2 in that cycle, and is otherwise written to the tail slot. A side
response takes R4 only when no stage 3 beat and no queued beat needs it.
Reservations count issued reads whose beats have not yet left stage 3
plus queued beats, and never exceed 128.

The head and the slot after it lie in different banks. Each bank keeps
its one of the two at its output, read in the cycle before, or in a
256-bit hold register of its own, which loads from the bank output or
from a beat that arrives into a queue of at most one beat. R4 loads from
the head's hold register or bank output. In every cycle a bank that takes
no arriving beat reads its next slot: the head's bank reads head+2, and
the other bank head+1 unless it already has it. The read of head+2 counts
only when R4 takes the head in that cycle. A cycle without an arrival
therefore fetches both slots, and a queue of odd length, in which an
arrival shares the bank of head+1, always finds head+1 fetched. The head
is ready in every cycle, so a queued response loads R4 whenever R4 is
free, also in the first cycle after a stall, which gives the rule of the
interface specification, section 4.4.

R4 takes the identifier of a queued response from a register
(``head_id``). Beside it are ``head_entry`` and ``second_entry``, the
entries of the head and of the slot after it. When R4 takes the head,
``head_entry`` and ``head_id`` load ``second_entry`` and its identifier
from the tracker, and ``second_entry`` loads the entry of head+2 through
a one-hot multiplexer over the slot entries, selected by ``head_select``
moved on by two. While fewer than two beats are queued, the registers
load from the arriving beat's entry instead. The path from
``head_select`` to R4 is therefore one 128-way multiplexer, and the
identifier lookup starts from flip-flops. The lookup is made in the
cycle before a slot becomes the head, which can be any number of cycles
before the response loads R4 while L2 stalls, and it stays valid until
that load. An
identifier is written only when its entry is allocated, which takes a
free entry, and an entry is freed only when it owes no response
(``entry_owed`` zero). That count rises at stage 3 and falls one cycle
after the load into R4.

The identifier registers replaced a lookup in series with the head
select. In the s20 sign-off run of variant f3 that path, from
``head_select`` through the slot multiplexer and the tracker's 64-way
identifier multiplexer to ``l2_rsp_id``, missed setup at SS by 55.3 ps
(359 endpoints), with a BUFx24 driving 77 loads in it. The change adds
20 flip-flops (s21 synthesis).

``dcs_tracker`` to ``dcs_write_encoder`` and the HBM command register:

=====================  ===  =====  ======================================
Signal                 Dir  Width  Meaning
=====================  ===  =====  ======================================
``cmd_valid``          in   1      a command is offered this cycle
``cmd_write``          in   1
``cmd_addr``           in   25     ``{set, sector}``
``cmd_tag``            in   7      ``{entry, sector}``
``cmd_src``            in   2      write data source: 0 encode from the
                                   write buffer, 1 zero data, 2 a codec
                                   landing register (fallback beat)
``cmd_fields``         in   22     ``{dirty, valid, line valid, tag}``
                                   for an encoded beat
``cmd_landing``        in   288    fallback beat from a landing register
``cmd_accept``         out  1      the command queue takes it
``wb_raddr``           out  7      write buffer read ``{sector, entry}``
``write_held``         out  2      slot i of the queue holds a write that
                                   the controller has not taken
``write_held_entry``   out  2x6    entry of the command in slot i
=====================  ===  =====  ======================================

The write buffer is read (``wb_ren``, ``wb_rsector``, ``wb_rentry`` from
the tracker) one cycle before a write is offered, so that its data is
valid in the cycle of the offer; an offer that is not taken reads again.
The HBM command leaves from a queue of two slots, each holding the
command and its 288-bit beat. A taken offer is written to the slot under
the write pointer, and the controller reads the slot under the read
pointer. An offer is taken when ``cmd_valid`` and ``cmd_accept`` are
both high. ``cmd_accept`` is a flip-flop that is high while a slot is
free, so ``hbm_cmd_ready`` never reaches the tracker's arbitration in
the same cycle. ``hbm_cmd_ready`` reaches 15 flip-flops: the read
pointer, its ten copies, the two slot valid bits, ``cmd_accept``, and
the valid flip-flop that drives ``hbm_cmd_valid`` through the AND with
``rst_sync_n``. The slot enables depend only on the offer. The other HBM
outputs are one 2:1 multiplexer after the slots, each copy of the read
pointer selecting 33 of the 321 outputs, so that no select needs a
buffer tree. ``write_held`` and ``write_held_entry`` come from the slot
flip-flops.

The queue replaced a command register with a skid register behind it.
In the s20 sign-off run of variant f3, ``hbm_cmd_ready`` reached the two
valid bits and the load enables of both registers (644 flip-flops in
synthesis), and with the 613 ps that the HBM port budget leaves outside
the block those paths missed setup at SS (worst -32.2 ps, at
``hbm_cmd_wdata[268]``). In the s21 synthesis (slow corner, ideal clock)
the queue has 649 flip-flops against 644 before, ``hbm_cmd_ready``
reaches 6 endpoints against 644 (one is a copy of the read pointer that
synthesis adds for its fanout) with 143 ps of slack against 50 ps, and
the outputs ``hbm_cmd_wdata``, ``hbm_cmd_addr`` and ``hbm_cmd_tag`` keep
30 ps against 144 ps, the cost of the multiplexer and of the read
pointer's fanout of 321. The ten select copies were added after that
synthesis for this reason.

In the return buffer ``l2_rsp_ready`` reaches no bank address and no data
select. It steers the pointers, counts and flags, ``loaded_valid`` and
``side_taken``, the clock gate enables of R4 and the head pointer, the
load enables of ``head_entry``, ``head_id`` and ``second_entry``, and a
bank's write enable only for a beat that meets an empty queue.

2.4 Tracker entries
-------------------

Each entry holds in flip-flops: live, set[23:0], identifier, operation,
mask, home bit result, and per sector: beat seen, clean, line valid with
the request's tag, valid, dirty, double error, victim returned, response
owed. Flags say whether the entry waits for the fallback engine, for its
beats, for its writes, or for its responses to load into R4. The fallback
engine serves one entry at a time, chosen by a rotating priority among
entries that request it. It owns the map port except during the map
check after reset, the pattern restore after a map clear or MBIST run,
and MBIST itself.

The map check runs from a small sequencer beside the home vector: 128
tag-word reads, then either 128 key-word reads that rebuild the vector or
256 writes that clear the map, key word before tag word. The same clear
runs after ``map_cleared`` once ``dcs_slice_mbist`` has let go of the
map (``map_taken``, its ``map_test_en``), to put the check patterns back.
It does not wait for a clear or run that is still pending, because those
start only when the slice is idle, after the restore. ``quiet`` is high until the
sequencer is done, so it also holds the request port closed and drops
read returns. The key word of a set update is written by a flip-flop
without reset (``key_write_due``), loaded when the tag word is written.
The write therefore follows its tag word even when ``rst_n`` arrives in
between, and it takes the map port ahead of the check. The engine
registers that form the key word hold their values through reset.

The final tag and key words of a fallback WRITE or FILL wait until the
controller has taken the engine's fallback writes, so that a reset that
withdraws a write leaves the old key. The engine leaves ``E_NEXT`` for
``E_TAG_WRITE`` only when the write encoder holds no write of its entry
(``write_held``, see below).

For a double error the engine first seeks a free slot, then re-reads the
other sector through the decode pipeline and learns the owner's tag from
it. With a slot it writes the tag and key words, under the owner's tag
with the faulted sectors poisoned, or with the line invalid and the
faulted sectors poisoned and dirty when the owner is unknown, and reads
the tag word back. From there it completes the request exactly as a
lookup that found the set, except that a READ answers only the sectors
faulted at its first read. A refused set skips the map, and the engine
answers its faulted sectors from the owner's tag.

The register file's read port belongs to stage 0 whenever a beat
arrives, so the tracker also keeps each entry's request tag in
flip-flops for the write issuer, the fallback engine and DONE. Loads
into R4 and DONE acceptance reach the entry array one cycle late, so an
entry retires one cycle after its last response. A two-sector WRITE or
FILL is allocated only when both transfers are in the two-slot request
queue.

A DONE is requested only when the write encoder holds no write of the
entry (``write_held``), and the fallback engine writes a set's tag and
key words after its fallback writes only when none of them is held. The
controller has therefore taken every write whose DONE or map update has
gone out. After a VICTIM or POISON the engine waits until L2 has taken
it, not only until R4 has, before it rewrites the key, writes the map or
issues a fallback write. Together with the write issuer's wait for the
entry's victims, this gives the reset rule of the interface
specification, section 8.1. A DONE waits at most for the controller's
stall, since the entry issues no further write.

Codec requests go through two credit registers. Credit 0 serves the
fallback engine and credit 1 CONFIG. A register is loaded
with a fallback beat at R0 (decode), with write-buffer data (encode) or
with a configuration packet, is sent when ``codec_req_ready`` is high,
and is then loaded by the response (``codec_rsp_credit``) as the landing
register. It is free again once its result has been used.

3 Top
=====

3.1 Codec links
---------------

The gather chain runs from ``u_link_7`` westwards to the codec. Stage s
holds one request register. Each cycle it takes the request of stage
s+1 when that is valid, else its slice's request. ``codec_req_ready`` of
slice s is the inverse of stage s+1's valid register (stage 7 has no
upstream and is always ready), so a slice inserts only into an empty
slot. The request carries ``{kind, slice, credit, data}``.

The scatter chain runs from the codec eastwards. Stage s holds one
response register, loaded from stage s-1 (stage 0 from the codec) every
cycle. Slice s sees ``codec_rsp_valid`` when that register is valid and
its slice field equals s.

The codec takes one request a cycle in its input register, works for two
cycles and loads the scatter chain's first register. A configuration
packet goes to ``dcs_config`` in the same cycle and its answer joins the
codec's output at the same depth, so responses never collide.

The link stages also carry the MBIST and map signals with one register
a stage, so no net between the west-end cluster and a slice spans more
than a slice pitch. The control chain runs east and stage s holds the
slots of slices s to 7, of which slice s takes its own. The status chain
runs west and stage s holds the slots of slice s and the slices east of
it. Each stage synchronizes ``rst_n`` itself, as a slice does, and holds
``codec_req_ready`` low while in reset. The latencies are listed below.

=============================================================  ================  ======
Signals                                                        From, to          Cycles
=============================================================  ================  ======
``mbist_run``, ``mbist_select``                                busy, slice s     s+1
``cfg_map_clear``                                              write, slice s    s+2
``map_sets``, ``map_refused``, ``mbist_done``, ``mbist_fail``  slice s, cluster  s+1
=============================================================  ================  ======

``dcs_config`` ignores ``map_sets`` for 16 cycles after a MAP_CLEAR
write, the round trip to slice 7, so that a busy bit is not cleared by a
count taken before the clear arrived.

3.2 MBIST
---------

``dcs_tap`` holds MBIST_CTRL in the TCK domain. ``dcs_mbist``
synchronizes its start bit into clk, checks the slices' ``map_sets``,
drives ``mbist_run`` and ``mbist_select`` into the control chain, waits
for every ``mbist_done``, and holds busy, refused, done and the 48 fail
flags, which ``dcs_tap`` captures through a synchronizer of done. A
slice's done counts only once it has been seen low since busy rose,
because the chain can still deliver the done of the previous run. Each
slice's ``dcs_slice_mbist`` runs March C- on its selected macros in
parallel through the test ports of the wrappers, and clears the map at
the end.

3.3 Wrappers
------------

=====================  ==============================================
Wrapper                Ports
=====================  ==============================================
``dcs_sram_64x256``    ``clk, ce, we, addr[5:0], wdata[255:0],
                       rdata[255:0], test_en, test_ce, test_we,
                       test_addr[5:0], test_wbit``
``dcs_sram_256x32``    as above with ``addr[7:0]``, 32-bit data
``dcs_regfile_64x64``  ``clk, re, raddr[5:0], rdata[63:0], we,
                       waddr[5:0], wdata[63:0], test_en, test_re,
                       test_raddr[5:0], test_we, test_waddr[5:0],
                       test_wbit``
``dcs_clock_gate``     ``clk, enable, test_enable, gclk``
``dcs_sync``           ``clk, rst_n, d, q``: two flip-flops with
                       asynchronous reset to 0. As a reset
                       synchronizer ``d`` is the raw ``rst_n`` and
                       ``rst_n`` is tied high, and a mux after it
                       selects the raw ``rst_n`` when ``scan_mode`` is
                       high
=====================  ==============================================

When ``test_en`` is high the test inputs drive the macro, and
``test_wbit`` is written to every data bit.
