.. ----------------------------------------------------------------------
.. interface.rst
.. Ports, registers and transfer rules of dcs and dcs_slice
.. ----------------------------------------------------------------------

=====================================
Annatto-DCS interface specification
=====================================

1 Overview
==========

Annatto-DCS (``dcs``) is the GPU's tag-in-ECC HBM cache block. Each of its
eight slices (``dcs_slice``, instances ``u_slice_0`` to ``u_slice_7``)
serves one HBM3E pseudo-channel, used as a direct-mapped cache of 64-byte
lines with two 32-byte sectors. Slice ``s`` owns the ports ``hbm{s}_*`` and
``l2{s}_*``. The slices are independent except for the shared codec, the
configuration registers and MBIST, which sit at the top.

All functional ports are synchronous to the rising edge of ``clk``. The
TAP ports are synchronous to ``tap_tck``. Every output is driven from a
flip-flop, and every input is registered before it is used, so no
combinational path crosses the block.

2 Data formats
==============

2.1 Line address
----------------

An L2 request names a line by a 43-bit address.

============  ========  ==========================================
Field         Bits      Use
============  ========  ==========================================
set           23:0      selects the HBM location (the set)
tag           42:24     compared with the tag stored in the beat
============  ========  ==========================================

Two requests collide when their set fields are equal, whatever their tags.

2.2 Normal beat
---------------

One sector travels between the block and HBM as a 288-bit beat.

============  ========  ==========================================
Field         Bits      Content
============  ========  ==========================================
data          255:0     sector data
tag           274:256   line tag
line valid    275       the line holds a valid tag
sector valid  276       this sector holds data
sector dirty  277       this sector differs from expansion memory
check         287:278   SEC-DED check bits over bits 277:0
============  ========  ==========================================

The code is an extended Hamming code. Bits 277:0 are numbered in order
onto the positions 3, 5, 6, 7, 9, ... 287, that is every position from 1
to 287 that is not a power of two, with bit 0 at position 3. Check bit
``278+j`` (j = 0 to 8) is the exclusive OR of the bits whose position has
bit ``j`` set. Bit 287 is the exclusive OR of bits 286:0. On decode, the
syndrome ``s[8:0]`` is the exclusive OR of the received check bits 286:278
with the check bits recomputed from the received bits 277:0, and ``p`` is
the exclusive OR of all 288 received bits.

=================  =================  ===================================
``p``              ``s``              Outcome
=================  =================  ===================================
0                  0                  clean
1                  0                  bit 287 in error, corrected
1                  a data position    that bit corrected
1                  a power of two     that check bit in error, corrected
1                  above 287          uncorrectable (double error)
0                  non-zero           uncorrectable (double error)
=================  =================  ===================================

A beat whose outcome is uncorrectable is a double error. A corrected beat
is treated as if it had arrived clean, and responses built from it carry
the corrected flag (section 4.3).

2.3 Fallback beat
-----------------

A set that has suffered a double error is stored in the fallback format.
Each of its beats holds four (72,64) SEC-DED words.

============  ====================  ==================================
Field         Bits                  Content
============  ====================  ==================================
word w        72w+71 : 72w          w = 0 to 3
data          72w+63 : 72w          sector data bits 64w+63 : 64w
check         72w+70 : 72w+64       Hamming check bits 0 to 6
parity        72w+71                exclusive OR of bits 72w+70 : 72w
============  ====================  ==================================

The (72,64) code is built as in section 2.2 on positions 1 to 71, with
data bit 0 at position 3 and the check bit ``j`` at position 2^j. A
fallback beat carries no tag or sector state: those are held in the
fallback map (section 5). A beat decodes as uncorrectable when any of its
four words is uncorrectable, and as corrected when any word was corrected
and none is uncorrectable.

3 Ports
=======

3.1 Top level
-------------

The ports of ``dcs`` are listed below, with ``s`` = 0 to 7.

================================  ====  =====  ===============================
Port                              Dir   Width  Description
================================  ====  =====  ===============================
``clk``                           in    1      core clock
``rst_n``                         in    1      core reset, active low
``hbm{s}_rd_valid``               in    1      read return valid
``hbm{s}_rd_tag``                 in    7      read return tag
``hbm{s}_rd_data``                in    288    read return beat
``hbm{s}_cmd_valid``              out   1      command valid
``hbm{s}_cmd_ready``              in    1      controller accepts the command
``hbm{s}_cmd_write``              out   1      1 write, 0 read
``hbm{s}_cmd_addr``               out   25     ``{set, sector}``
``hbm{s}_cmd_tag``                out   7      read tag ``{entry, sector}``
``hbm{s}_cmd_wdata``              out   288    write beat
``l2{s}_req_valid``               in    1      request transfer valid
``l2{s}_req_ready``               out   1      the slice accepts a transfer
``l2{s}_req_op``                  in    2      operation (section 4.1)
``l2{s}_req_id``                  in    8      request identifier
``l2{s}_req_addr``                in    43     line address
``l2{s}_req_sectors``             in    2      sector mask
``l2{s}_req_data``                in    256    sector data or packet
``l2{s}_rsp_valid``               out   1      response valid
``l2{s}_rsp_ready``               in    1      L2 accepts the response
``l2{s}_rsp_id``                  out   8      identifier of the request
``l2{s}_rsp_sector``              out   1      sector of the response
``l2{s}_rsp_status``              out   4      status (section 4.3)
``l2{s}_rsp_tag``                 out   19     tag (section 4.3)
``l2{s}_rsp_data``                out   256    sector data or register data
``tap_tck``                       in    1      test clock
``tap_tms``                       in    1      test mode select
``tap_tdi``                       in    1      test data in
``tap_tdo``                       out   1      test data out
``tap_trst_n``                    in    1      TAP reset, active low
``scan_mode``                     in    1      scan test mode
``scan_en``                       in    1      scan shift enable
``scan_in``                       in    64     scan chain inputs
``scan_out``                      out   64     scan chain outputs
================================  ====  =====  ===============================

While ``hbm_cmd_valid`` is high and ``hbm_cmd_ready`` low, the command
fields hold, and only a reset withdraws a command (section 8.1). The
controller may return reads in any order, and ``hbm_rd_tag`` names the
read.

``tap_tdo`` changes on the falling edge of ``tap_tck``, as IEEE 1149.1
requires. In the RTL ``scan_out`` is tied low; the chains are stitched
after placement.

3.2 Slice
---------

``dcs_slice`` has the functional ports of one slice without the slice
number (``hbm_*``, ``l2_*``), ``clk`` and ``rst_n``, and the ports below,
which connect it to the top.

=========================  ====  =====  ======================================
Port                       Dir   Width  Description
=========================  ====  =====  ======================================
``slice_id``               in    3      slice number, tied at the top
``codec_req_valid``        out   1      codec request valid
``codec_req_ready``        in    1      the link stage has a free slot
``codec_req_kind``         out   2      0 decode, 1 encode, 2 configuration
``codec_req_credit``       out   1      landing register of the request: 0 for
                                        decode and encode, 1 for configuration
``codec_req_data``         out   288    request payload: the fallback beat
                                        (decode), the sector in bits 255:0
                                        (encode), the packet in bits 40:0
                                        (configuration)
``codec_rsp_valid``        in    1      codec response for this slice
``codec_rsp_kind``         in    2      kind of the request answered
``codec_rsp_credit``       in    1      landing register to load
``codec_rsp_status``       in    2      bit 0 corrected, bit 1 uncorrectable
``codec_rsp_data``         in    288    response payload: the corrected sector
                                        in bits 255:0 (decode), the fallback
                                        beat (encode), the register value in
                                        bits 31:0 (configuration)
``cfg_map_clear``          in    1      one-cycle pulse: clear the map
``map_sets``               out   8      sets held in the fallback map
``map_refused``            out   8      sets refused, saturating at 255
``mbist_run``              in    1      MBIST run request (level)
``mbist_select``           in    6      macros of this slice to test
``mbist_done``             out   1      the slice's run has finished
``mbist_fail``             out   6      per-macro fail flags (section 7.3)
``mbist_active``           out   1      the slice has taken its macros
``scan_mode``              in    1      scan test mode
``scan_en``                in    1      scan shift enable
``scan_in``                in    8      scan chain inputs
``scan_out``               out   8      scan chain outputs
=========================  ====  =====  ======================================

4 L2 interface
==============

4.1 Requests
------------

A transfer takes place on a rising edge of ``clk`` at which both
``l2_req_valid`` and ``l2_req_ready`` are high. Once ``l2_req_valid`` is
high it stays high, with every request field stable, until the transfer.
``l2_req_ready`` depends only on the slice's state, never on
``l2_req_valid`` in the same cycle.

The operation codes are listed below.

====  ========  ==========================================================
Code  Name      Transfers
====  ========  ==========================================================
0     READ      one transfer; a response for each sector in the mask
1     WRITE     one transfer for each sector in the mask, sector 0 first
2     FILL      as WRITE; the installed sectors are clean
3     CONFIG    one transfer; the packet is in ``l2_req_data[40:0]``
====  ========  ==========================================================

The sector mask of a READ, WRITE or FILL is never zero. The transfers of
one WRITE or FILL carry the same operation, identifier, address and mask,
and follow each other with no other request between them. The first
carries the lowest sector of the mask. Identifiers are the requester's own
and are returned unchanged; the block puts no rule on their reuse.

4.2 Order and collisions
------------------------

Each READ, WRITE or FILL takes one tracker entry for its whole life, from
the acceptance of its first transfer until its last response has been
loaded into the response register. The slice holds at most
``TRACKER_LINES`` entries (default 64). Requests are taken in order. A
request whose set matches that of a live entry, or that finds no free
entry, waits at the head of the queue with ``l2_req_ready`` low, so
requests to one set are served strictly in order and entries never merge.
An entry retires only after the controller has taken all of its HBM writes
and its fallback map updates have been written, so a later request to the
set sees the HBM array and the map as the earlier one left them.

4.3 Responses
-------------

A transfer takes place on a rising edge at which ``l2_rsp_valid`` and
``l2_rsp_ready`` are both high. The fields hold until then.
``l2_rsp_status[2:0]`` gives the kind of response, and ``l2_rsp_status[3]``
is set when the beat that produced the response had a corrected single
error, in either format.

=====  ========  =============================  =============================
Code   Name      ``l2_rsp_tag``                 ``l2_rsp_data``
=====  ========  =============================  =============================
0      HIT       the request's tag              the corrected sector
1      MISS      resident tag, 0 if line        0
                 invalid
2      VICTIM    resident tag                   the dirty resident sector
3      DONE      the request's tag              0
4      POISON    0, or the resident tag in      0
                 place of a VICTIM (section 5)
5      CONFIG    0                              register data in bits 31:0,
                                                0 above
=====  ========  =============================  =============================

Codes 6 and 7 are never sent. ``l2_rsp_sector`` names the sector; a DONE
names the lowest sector of the mask, and a CONFIG names sector 0.

A READ sector is a HIT when its line is valid, its tag equals the
request's and the sector is valid, and otherwise a MISS. A sector that
cannot be decoded is answered as section 5.2 describes. A READ leaves
the HBM array unchanged except as section 5.2 describes.

A WRITE or FILL reads both sectors of the set first, and judges each
sector on its own. A sector matches when it decodes cleanly with the
line valid and the request's tag, and it is present when it matches and
its valid bit is set. Every sector that does not match and is valid and
dirty is returned as a VICTIM. When a sector cannot be decoded the
request continues as section 5.2 describes. Otherwise the sectors are
then written as follows.

- A WRITE writes every sector of its mask with the new data and sets its
  dirty bit.
- A FILL writes every sector of its mask that is not present with the
  fill data and clears its dirty bit. A present sector of the mask, clean
  or dirty, is left as it is, so a FILL never replaces data that L2 has
  written since it fetched the line.
- A sector outside the mask is left as it is when it matches, and is
  otherwise rewritten with zero data and its valid and dirty bits clear.

Every written sector carries the request's tag, the line valid bit, and
its valid bit when it is in the mask. On a line whose two sectors agree
this is the usual rule: a hit writes the mask (a FILL only the sectors
of the mask that are not yet valid), a miss writes both sectors, and a
FILL whose mask is present in full issues no HBM write.

In either format, a WRITE or FILL offers its HBM writes, and writes the
map updates that clear a sector's valid, dirty or poison bit, only after
every VICTIM and POISON of the request has been transferred to L2, so
the data or the loss that such a response carries stays in HBM or in the
map until L2 holds it. Each WRITE and FILL gets exactly one DONE, after
its VICTIMs and POISONs, after the controller has taken its HBM writes,
and after its map updates have been written.

The responses of one READ may come in either sector order. Beats from the
HBM read port are answered in the order in which they arrive. Responses
to other requests, and DONE, CONFIG and fallback responses, may come in
any order relative to them.

4.4 Hit latency
---------------

A read beat for a set that is not in the fallback format needs the
response path when it produces a response (HIT, MISS or VICTIM). A
double error is answered later, as section 5.2 describes.
Such a beat is never stalled. When L2 applies no backpressure, its
response is valid on ``l2_rsp_*`` exactly five cycles after the beat is
presented on ``hbm_rd_*`` (beat valid in cycle t, response valid in cycle
t+5), because the controller reserves the victim write at that delay.

The response is loaded into the response register in cycle t+4 when no
earlier beat response is queued and the register is free, that is empty
or taken by L2 in that cycle. Otherwise it is queued in the return
buffer, and queued responses leave in arrival order. In every cycle in
which the register is free and a response is queued, the oldest queued
response is loaded. While ``l2_rsp_ready`` is high the queue therefore
never grows, and it loses one response in every cycle in which no beat
needs the response path.

The latency after a stall follows from this rule. Let ``l2_rsp_ready``
be high in every cycle from s to t+4. Let q be the number of responses
queued at the start of cycle s, which are the responses to beats
presented before cycle s-4 that have not been transferred before cycle s
and are not on ``l2_rsp_*`` in cycle s. Let g be the number of cycles c,
s <= c <= t+3, in which no beat presented in cycle c-4 needs the response
path. The response to a beat presented in cycle t is then valid in cycle
t+5 exactly when g >= q, and later otherwise.

DONE, MISS without a read, CONFIG and fallback responses, and the answers
to double errors, take the response register only in a cycle in which no
response is queued and no beat needs it, so they never delay a beat.

4.5 Throughput
--------------

A slice accepts one request transfer per cycle and issues one HBM
command per cycle, so it decodes at most one beat per cycle. While
entries are free, requests to distinct sets are taken as fast as their
HBM reads can be issued, one command per cycle: a single-sector READ in
one cycle, and a two-sector READ or a single-sector WRITE or FILL, which
reads both sectors, in two. The two transfers of a two-sector WRITE or FILL are allocated together,
so a run of them is taken at two transfers in three cycles, which is
above the rate that their four HBM commands allow. A two-sector READ
holds its entry for the read return latency plus about eight cycles, so
with a return latency L the sustained rate of two-sector READs to
distinct sets, with L2 always ready, is about
``min(1, 2 * TRACKER_LINES / (L + 8))`` beats per cycle. The bench's
controller model presents each read's beat 96 cycles after the cycle in
which it took the command.

5 Fallback format
=================

5.1 Fallback map
----------------

Each slice holds a 256-word by 32-bit fallback map. A set in the fallback
format owns one slot ``k`` (0 to 127): its key word at address ``2k`` and
its tag word at ``2k+1``.

=========  ========  ===================================================
Word       Bits      Content
=========  ========  ===================================================
key        31        slot in use
key        30:29     sector poisoned, sector 1 and sector 0 (section
                     5.2), unowned when the sector's dirty bit is set
                     as well
key        28        line valid
key        27:26     sector dirty, sector 1 and sector 0
key        25:24     sector valid, sector 1 and sector 0
key        23:0      set index
tag        31:19     check pattern, 0x15A6
tag        18:0      line tag
=========  ========  ===================================================

Other bits are written as 0 and ignored on reading. Every tag word holds
the check pattern, whether or not its slot is in use, so a tag word of a
free slot reads 0xAD30_0000. The home slot of a set is ``set[6:0]``. A new
set takes the first free slot from its home slot upwards, wrapping from
127 to 0. A lookup reads key words from the home slot upwards and stops
at the set's own key or at a free slot. A 128-bit vector of home slots in
use, in flip-flops, tells whether any set with a given home slot is in
the map. A request whose home bit is clear skips the map. Slots are never
freed, except by a map clear or an MBIST run.

The map keeps its contents through ``rst_n``, but they are unknown at
power-up, and a reset during an MBIST run leaves March data in it.
Neither an all-zero or all-one word nor any March C- background can hold
the mixed check pattern, so after every release of ``rst_n`` the slice
checks the map before it accepts a request. The steps are listed below,
with cycle 0 the first cycle of the quiet time (section 8.1).

=========  ============================================================
Cycles     Map access
=========  ============================================================
0-127      the tag words of slots 0 to 127 are read and their check
           patterns compared
128-255    every pattern intact: the key words of slots 0 to 127 are
           read, and the home vector and ``map_sets`` are rebuilt from
           them
129-384    a pattern broken: the map is cleared, slot by slot from 0 to
           127, the key word (written 0) before the tag word (written
           with the check pattern and tag 0)
=========  ============================================================

The check therefore lasts 256 cycles when the map is kept and 385 cycles
when it is cleared, and ``l2_req_ready`` stays low until it is done. A
cleared map holds no set, and ``map_sets`` then stays 0 throughout the
check.
Because every key word is written before the last check pattern, a reset
during the clear leaves a broken pattern, and the next check clears the
map again.

5.2 Double errors
-----------------

A sector that takes a double error may have held the only copy of dirty
data, so its loss is reported in a POISON. When the line that owned the
sector can be named, the loss is reported to every later reader of that
line and to nobody else. When it cannot, the loss is reported to every
later reader of the sector until a WRITE or FILL covers the sector. When
a READ, WRITE or FILL meets a double error in a normal beat of its set
(the faulted sector f), the beat is not answered at once, and the entry
does the following.

1. A free slot is sought as for a new set. When none is free the set is
   refused: ``map_refused`` counts it, and the set stays in the normal
   format.
2. The other sector o is read again, unless it is faulted too. On a set
   that is not refused, o is returned as a VICTIM with its tag when it
   decodes cleanly and is valid and dirty and the request has not
   already returned it as a VICTIM. A refused set stays in the normal
   format with o in HBM, so its second read returns nothing. A second
   read that cannot be decoded gets no response. On a set that is not
   refused, o then counts as faulted too; a refused set leaves o as its
   first read found it.
3. The owner of the faulted sectors is o's tag when o decodes cleanly
   with its line valid bit set. Otherwise the owner is unknown.
4. A set that is not refused is entered in the map. With a known owner
   it is entered under the owner's tag, with the line valid, both
   sectors invalid and clean, and the poison bit of every faulted sector
   set. With an unknown owner it is entered with the line invalid and
   tag 0, and every faulted sector is left unowned poisoned, with its
   poison and dirty bits set and its valid bit clear. Entering clears
   o's state in the normal format, so the map words are written only
   after every VICTIM of the request has been transferred to L2.
5. A READ answers only the sectors that were faulted at its first read,
   since the first read answered the others: POISON when the owner is
   unknown or equals the request's tag, and MISS with the owner's tag
   otherwise. On an entered set a WRITE or FILL is completed as a
   fallback operation (section 5.3), which hits when the owner is the
   request's tag and answers the poisoned sectors as given below. A
   refused WRITE or FILL answers every faulted sector POISON with the
   owner's tag, or tag 0 when the owner is unknown, in place of the
   VICTIM that it cannot supply, and is then completed by the sector
   rule of section 4.3, which rewrites the faulted sectors.

A refused set keeps no record of the loss in the map. After a refused
READ the faulted sectors are still in HBM, so the next request meets the
double error again, but once a refused WRITE or FILL has rewritten them,
later readers of the line are not told.

A poisoned sector whose owner is known is answered POISON to every READ
under the line's tag and MISS with the line's tag under any other tag.
Its poison bit is cleared by a WRITE or FILL that hits the line and
covers the sector, or when a WRITE or FILL replaces the line, which
answers the sector POISON with the line's tag in place of the VICTIM
that it cannot supply.

The sequence below shows the rule on set S, whose line B holds sector 0
dirty (the only current copy) and sector 1 clean, when sector 0 has
taken a double error.

=======================  ===============================================
Request                  Responses
=======================  ===============================================
READ A, sector 0         MISS with tag B; S is entered with tag B and
                         sector 0 poisoned
READ B, sectors 0 and 1  POISON for sector 0, MISS for sector 1
READ A, sectors 0 and 1  MISS with tag B for both
FILL C, sectors 0 and 1  POISON with tag B for sector 0, then DONE
READ B, sector 0         MISS with tag C
=======================  ===============================================

Had L2 sent WRITE B for sector 0 before the FILL of C, the WRITE would
have cleared the poison bit, and the FILL would have returned sector 0 as
a VICTIM.

An unowned poisoned sector (section 5.1) is answered POISON with tag 0
to every READ, whatever the key's line valid bit and tag. A WRITE or
FILL whose mask covers it answers it POISON with tag 0 and then writes
it like any other sector of the mask. A WRITE or FILL whose mask does
not cover it leaves its poison and dirty bits set, whether it hits or
misses.

The map words of a set are written in an order that a core reset cannot
turn into a wrong hit: the tag word before the key word, and on a
fallback miss of a line that the key shows valid, the key word is first
rewritten with the line invalid, before the first fallback HBM write.
The final tag and key words of a fallback WRITE or FILL are written
only after the HBM controller has taken every fallback write of the
request, each seen with ``hbm_cmd_valid`` and ``hbm_cmd_ready`` high. A
reset withdraws the commands that the controller has not taken (section
8.1), and the key then still shows the set as it was before the final
update. A map update that has started is always finished: once the tag
word of an update has been written, its key word is written in the next
cycle even when ``rst_n`` is asserted in between, and a rewrite of the
key alone is a single write. A reset therefore never leaves a tag word
of one update beside the key word of another, and it cannot corrupt the
address or data of a map write, because the slice's logic sees
``rst_n`` change only at clk edges (section 8.1).

A core reset in any cycle of a fallback WRITE or FILL with tag B, on a
line that held tag A, leaves the set in one of the states below. The
READ is one sent after the quiet time. On a hit A equals B.

============================  ==========================  ==========================
Reset falls                   Map words                   Later READ of A or B
============================  ==========================  ==========================
before the key is rewritten   as before the request       as before the request
invalid, or before the final
tag word when the key
already shows the line
invalid, on a miss
after that rewrite and        key with the line invalid   MISS with tag 0, without
before the final tag word,    and every sector bit clear  an HBM read, except POISON
on a miss                     except those of an unowned  for an unowned poisoned
                              poisoned sector outside     sector
                              the mask, tag word A
before the final tag word,    as before the request       as the old key says
on a hit
after the entry's key word    the words of the entered    step 5 above for the
and before its next map       set (step 4 above)          faulted sectors, MISS with
write, on a request that                                  the owner's tag (0 when
enters its set                                            unknown) for the others
after the final tag word      as after the request        as after the request
============================  ==========================  ==========================

A reset loses the request's fallback HBM writes that the controller had
not taken, together with its DONE. On a hit, a sector whose write the
controller took before the reset holds the new data under the same tag,
and a READ returns it as a HIT when the old key shows the sector valid.
Its dirty bit is then the old key's, so data of a WRITE that never
received its DONE can later be replaced without a VICTIM. No reset leaves
a key that shows a sector valid beside a fallback beat written for
another tag.

5.3 Fallback operations
-----------------------

A request whose set is in the map is served from the map and the codec.

- READ: for each sector in the mask, the sector is a HIT when the key
  shows the line valid and the sector valid and the map's tag equals the
  request's. A HIT sector is read from HBM, decoded by the codec and
  answered HIT (or POISON when the codec finds it uncorrectable). A
  poisoned sector is answered as section 5.2 gives, without an HBM read.
  Any other sector is answered MISS without an HBM read.
- WRITE and FILL: hit or miss is judged from the map, and a sector is
  present on a hit when the key shows it valid. On a miss every valid and
  dirty sector is read, decoded by the codec and returned as a VICTIM
  with the map's tag. Poisoned sectors are answered as section 5.2
  gives. The sectors that section 4.3 writes are then encoded by the
  codec and written in the fallback format: for a WRITE every sector of
  the mask, and for a FILL every sector of the mask that is not present.
  The key and tag words are written next, with the line valid, the
  written sectors valid with their poison bits clear, and their dirty
  bits set by a WRITE and cleared by a FILL. A present sector that a
  FILL leaves keeps its dirty bit. Sectors outside the mask keep their
  bits on a hit. On a miss their bits are cleared, except those of an
  unowned poisoned sector. DONE is returned last. A victim that the
  codec cannot decode is answered POISON with the map's tag in place of
  the VICTIM.

6 Configuration registers
=========================

A CONFIG request carries a packet in ``l2_req_data``: bit 40 is set for a
write, bits 39:32 give the register address and bits 31:0 the write data.
The packet travels over the codec links to the configuration decoder,
which answers with a CONFIG response on the same slice carrying the
register's value after the access. A write to a read-only register has no
effect. An address with no register reads 0.

A CONFIG waits in order behind the requests ahead of it. On an otherwise
idle block, the response to a CONFIG transferred on slice s in cycle t is
valid on ``l2_rsp_*`` in cycle t + 10 + 2s, so 10 cycles after the
transfer on slice 0 and 24 cycles on slice 7.

The registers are listed below.

=======  ==============  ======  ============================================
Address  Name            Access  Content
=======  ==============  ======  ============================================
0x00     ID              R       0x0DC5_0100
0x04     SCRATCH         RW      32 bits, reset to 0
0x08     MAP_CLEAR       RW      write bit s to clear slice s's map; bit s
                                 reads 1 in the write's own answer and
                                 afterwards until slice s's map holds no
                                 set
0x0C     CODEC_COUNT     R       [31:16] uncorrectable words, [15:0]
                                 corrected words decoded by the codec,
                                 each saturating, reset to 0 by ``rst_n``
0x10+4s  SLICE_STATUS    R       [15:8] sets refused, saturating at 255
                                 and reset to 0 by ``rst_n``, [7:0] sets in
                                 the map of slice s
=======  ==============  ======  ============================================

SLICE_STATUS follows the map: a set entered after a double error is
counted once the fallback engine has written its key word, which comes
before the request's answer for the faulted sector.

A map clear writes every map word to 0 (the zeroing) and clears the home
vector and ``map_sets``. The slice then clears the map again as in
section 5.1, which restores the check patterns in 256 cycles (the
restore). The slice holds ``l2_req_ready`` low from the clear request
until both are done, and the clear starts only when the slice has no
live entry.

A clear request waits at the slice until it has no live entry and no map
check or restore is running. Requests that reach the slice while one
waits are merged with it. A request that reaches the slice during the
zeroing is served on its own by a second zeroing straight after the
first, and one restore follows both (about 770 cycles with
``l2_req_ready`` low). A request that reaches the slice during the
restore is served once the restore has ended, so two MAP_CLEAR writes in
quick succession can keep ``l2_req_ready`` low for about 1,024 cycles. A core reset loses a clear that is still
waiting. A reset during the zeroing leaves broken check patterns, so the
map check after the release clears the map.

7 Test
======

7.1 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0b0001. ``tap_trst_n`` resets the TAP controller to
Test-Logic-Reset and the instruction to IDCODE. Test-Logic-Reset selects
IDCODE as well.

===========  ======  =======  ==============================================
Instruction  Code    Length   Register
===========  ======  =======  ==============================================
IDCODE       0b0001  32       0x1DC5_0A71
MBIST_CTRL   0b1000  50       ``{force, start, select[47:0]}``, read back
MBIST_STAT   0b1001  51       ``{busy, refused, done, fail[47:0]}``
BYPASS       0b1111  1        bypass flip-flop
===========  ======  =======  ==============================================

Other codes select BYPASS. Registers shift least significant bit first
from ``tap_tdi`` to ``tap_tdo``. MBIST_CTRL is loaded on Update-DR and
reset by ``tap_trst_n``.

7.2 MBIST
---------

MBIST runs March C- on the selected macros at the core clock: w0 up; r0
w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0 up. A macro fails when any
read differs from the expected value.

A run starts when the start bit of MBIST_CTRL rises, as seen in the clk
domain through a synchronizer. A start is judged only 400 cycles after the
release of ``rst_n``, when every slice has finished its map check (section
5.1) and its ``map_sets`` has crossed the status chain. A start bit set
earlier is judged at that cycle, so the request ports open at the end of
the quiet time and close again when the run is accepted. A run is refused
when any slice's map holds a set and the force bit is clear. MBIST_STAT
then shows refused and done with the fail flags 0, and no macro is
touched. The force bit skips that check, for a test that must run
although the maps hold sets, and is never set in operation. The power-up
contents of the maps need no force, because the map check clears them.
The refusal is judged when the start arrives, so the start must be given
with the L2 request ports idle and every response received: a set
entered by a request still in flight at that moment is not protected and
is cleared by the run. L2 sends no request from the start until done is
set.

An accepted run sets busy, takes the selected macros from the functional
logic once each slice has no live entry and no queued response, runs the
slices in parallel, and ends with done set and the fail flags of the run.
A run leaves every map word 0 and the home vectors clear. When a slice
gets its macros back it clears its map as in section 5.1, which restores
the check patterns in 256 cycles. A run keeps busy set for about 2,580
cycles when every slice is idle at the start.

A start and MAP_CLEAR writes may come in any order and at any spacing.
The table below gives the outcome at one slice. In every case an
accepted run ends with done set, and the slice opens its request port with a map that
holds no set and has its check patterns intact.

=============================  =============================================
Arrival at the slice           Outcome
=============================  =============================================
run request while a clear      the run takes the place of the clear, and the
waits for the slice to drain   restore after the run follows
run request while the slice    the zeroing and the restore end, then the run
zeroes or restores its map     takes the macros; a clear waiting by then is
                               replaced by the run
clear request during a run     the clear waits until the run has ended and
                               the restore after it is done, then runs as
                               in section 6
=============================  =============================================

A run that waits for a clear keeps busy set for up to 512 cycles longer.
The refusal is judged from ``map_sets`` when the start arrives, and a
slice's sets count until its zeroing ends, so a start that arrives while
a map with sets is being cleared is refused unless the force bit is set.

``l2_req_ready`` of every slice is low from the start request until the
slice has restored its check patterns after the run. ``tap_trst_n`` does
not stop a run. When ``rst_n`` cuts a run short, the map check after the
release finds the March data and clears the map, and the run starts again
while the start bit is still set, before any slice opens its request port.
Done, refused and the fail flags keep their values through ``rst_n``, so a
completed run is not repeated after a core reset. Clearing the start bit
clears done and refused. MBIST_STAT shows the fail flags only while done
is set, so they are read before the start bit is cleared.

The start, force and select fields reset only with ``tap_trst_n``, so the
power-up sequence asserts ``tap_trst_n`` as well as ``rst_n``.

7.3 Macro numbering
-------------------

Macro ``6s+k`` is macro ``k`` of slice ``s``. The same index is used in
the select and fail fields.

===  ==================  ============================================
k    Macro               Use
===  ==================  ============================================
0    fakeram7_64x256     write buffer, sector 0
1    fakeram7_64x256     write buffer, sector 1
2    fakeram7_64x256     return buffer, bank 0
3    fakeram7_64x256     return buffer, bank 1
4    fakeram7_256x32     fallback map
5    fakeregfile_64x64   tracker request addresses
===  ==================  ============================================

The table below gives the instance of every fail flag in the RTL
hierarchy below ``dcs``. It is generated from the RTL by
``scripts/mbist_macros.py``, which follows each bit of the MBIST_STAT
fail field back through the status chain and the slice engine's compare
to the macro that drives the compared word, and ``make mbist-table``
checks it against the RTL. In the flat slice netlist the wrapper and
macro names below ``u_slice_s`` are joined with slashes
(``u_slice_2.u_return_buffer/g_bank[1].u_bank/u_macro``).

.. mbist-macro-table start

==========  =================  ======================================================
Flag        Macro              Instance
==========  =================  ======================================================
0           fakeram7_64x256    ``u_slice_0.u_write_buffer.u_bank_0.u_macro``
1           fakeram7_64x256    ``u_slice_0.u_write_buffer.u_bank_1.u_macro``
2           fakeram7_64x256    ``u_slice_0.u_return_buffer.g_bank[0].u_bank.u_macro``
3           fakeram7_64x256    ``u_slice_0.u_return_buffer.g_bank[1].u_bank.u_macro``
4           fakeram7_256x32    ``u_slice_0.u_map.u_macro``
5           fakeregfile_64x64  ``u_slice_0.u_regfile.u_macro``
6           fakeram7_64x256    ``u_slice_1.u_write_buffer.u_bank_0.u_macro``
7           fakeram7_64x256    ``u_slice_1.u_write_buffer.u_bank_1.u_macro``
8           fakeram7_64x256    ``u_slice_1.u_return_buffer.g_bank[0].u_bank.u_macro``
9           fakeram7_64x256    ``u_slice_1.u_return_buffer.g_bank[1].u_bank.u_macro``
10          fakeram7_256x32    ``u_slice_1.u_map.u_macro``
11          fakeregfile_64x64  ``u_slice_1.u_regfile.u_macro``
12          fakeram7_64x256    ``u_slice_2.u_write_buffer.u_bank_0.u_macro``
13          fakeram7_64x256    ``u_slice_2.u_write_buffer.u_bank_1.u_macro``
14          fakeram7_64x256    ``u_slice_2.u_return_buffer.g_bank[0].u_bank.u_macro``
15          fakeram7_64x256    ``u_slice_2.u_return_buffer.g_bank[1].u_bank.u_macro``
16          fakeram7_256x32    ``u_slice_2.u_map.u_macro``
17          fakeregfile_64x64  ``u_slice_2.u_regfile.u_macro``
18          fakeram7_64x256    ``u_slice_3.u_write_buffer.u_bank_0.u_macro``
19          fakeram7_64x256    ``u_slice_3.u_write_buffer.u_bank_1.u_macro``
20          fakeram7_64x256    ``u_slice_3.u_return_buffer.g_bank[0].u_bank.u_macro``
21          fakeram7_64x256    ``u_slice_3.u_return_buffer.g_bank[1].u_bank.u_macro``
22          fakeram7_256x32    ``u_slice_3.u_map.u_macro``
23          fakeregfile_64x64  ``u_slice_3.u_regfile.u_macro``
24          fakeram7_64x256    ``u_slice_4.u_write_buffer.u_bank_0.u_macro``
25          fakeram7_64x256    ``u_slice_4.u_write_buffer.u_bank_1.u_macro``
26          fakeram7_64x256    ``u_slice_4.u_return_buffer.g_bank[0].u_bank.u_macro``
27          fakeram7_64x256    ``u_slice_4.u_return_buffer.g_bank[1].u_bank.u_macro``
28          fakeram7_256x32    ``u_slice_4.u_map.u_macro``
29          fakeregfile_64x64  ``u_slice_4.u_regfile.u_macro``
30          fakeram7_64x256    ``u_slice_5.u_write_buffer.u_bank_0.u_macro``
31          fakeram7_64x256    ``u_slice_5.u_write_buffer.u_bank_1.u_macro``
32          fakeram7_64x256    ``u_slice_5.u_return_buffer.g_bank[0].u_bank.u_macro``
33          fakeram7_64x256    ``u_slice_5.u_return_buffer.g_bank[1].u_bank.u_macro``
34          fakeram7_256x32    ``u_slice_5.u_map.u_macro``
35          fakeregfile_64x64  ``u_slice_5.u_regfile.u_macro``
36          fakeram7_64x256    ``u_slice_6.u_write_buffer.u_bank_0.u_macro``
37          fakeram7_64x256    ``u_slice_6.u_write_buffer.u_bank_1.u_macro``
38          fakeram7_64x256    ``u_slice_6.u_return_buffer.g_bank[0].u_bank.u_macro``
39          fakeram7_64x256    ``u_slice_6.u_return_buffer.g_bank[1].u_bank.u_macro``
40          fakeram7_256x32    ``u_slice_6.u_map.u_macro``
41          fakeregfile_64x64  ``u_slice_6.u_regfile.u_macro``
42          fakeram7_64x256    ``u_slice_7.u_write_buffer.u_bank_0.u_macro``
43          fakeram7_64x256    ``u_slice_7.u_write_buffer.u_bank_1.u_macro``
44          fakeram7_64x256    ``u_slice_7.u_return_buffer.g_bank[0].u_bank.u_macro``
45          fakeram7_64x256    ``u_slice_7.u_return_buffer.g_bank[1].u_bank.u_macro``
46          fakeram7_256x32    ``u_slice_7.u_map.u_macro``
47          fakeregfile_64x64  ``u_slice_7.u_regfile.u_macro``
==========  =================  ======================================================

.. mbist-macro-table end

7.4 Scan
--------

``scan_mode`` high selects scan test: every synchronized reset is
replaced by ``rst_n`` and every clock gate is enabled while ``scan_en`` is
high. There are 64 chains, ``scan_in[c]`` to ``scan_out[c]``. Chain
``8s+c`` holds chain ``c`` of slice ``s`` and a share of the top's
flip-flops.

8 Resets
========

8.1 Core reset
--------------

``rst_n`` resets the clk domain. It is sampled on assertion as well as on
release by two-flip-flop synchronizers, one at the top, one in each codec
link stage and one in each slice. The synchronized reset drives every
functional reset and holds the valid and ready outputs low, so neither an
output nor a flip-flop changes between clock edges because of ``rst_n``.
``clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay low for
at least two clk cycles.

The sequence is given below in rising edges of ``clk``. Edge 1 is the
first edge at which the synchronizer samples the new level of ``rst_n``.
It is the first edge after the change, or the next one when the change
falls within the setup and hold window of that edge.

=======  ====  ==========================================================
Change   Edge  Effect
=======  ====  ==========================================================
fall     1     sampled low, the logic runs normally
fall     2     last normal edge, at which a transfer still takes place.
               ``l2_req_ready``, ``l2_rsp_valid`` and ``hbm_cmd_valid``
               are low from just after it
fall     3     the logic takes its reset values, and again at every later
               edge until the release
rise     1     sampled high, the logic is still held in reset
rise     2     last edge of reset
rise     3     first edge at which the logic runs, which starts cycle 0 of
               the quiet time
=======  ====  ==========================================================

Until just after edge 2 of the assertion every output behaves as in
operation. From then until the quiet time below has ended, the valid and
ready outputs stay low and the other outputs hold no meaning. No port
accepts a transfer while the logic behind it is in reset. A command that
the controller has not taken by edge 2 is withdrawn.

The synchronizers resolve a change near an edge on their own, so the
levels may enter and leave reset one cycle apart. A link stage accepts a
codec request only when it and its slice are out of reset.

The HBM controller is not reset with the block. After the release a slice
ignores read returns and issues no HBM command for a quiet time, during
which it checks its map (section 5.1). The quiet time lasts 256 cycles
when the map is kept and 385 cycles when it is cleared, and 256 cycles
must exceed the controller's longest read latency. The slice then raises
``l2_req_ready`` unless an MBIST run is requested. The first cycle in
which ``l2_req_ready`` is high accepts a transfer normally.

A reset loses every request in flight, every queued response and every
pending codec request. The map and the HBM array keep their contents;
HBM writes that were issued before the reset are not undone, so a VICTIM
that reached L2 before the reset can be returned again by a later
request.

The block relies on the controller to return, for a read, the data of
every write to the same address that it accepted earlier, because an
entry retires once the controller has taken its writes, not once they
are completed.

A slice holds up to two HBM commands that the controller has not taken,
and a reset withdraws them. The DONE of a WRITE or FILL, and a fallback
map update that follows a write, wait until the controller has taken
every HBM write of the request, and those writes wait for the transfer
of the request's VICTIMs and POISONs (section 4.3). A reset can
therefore lose only writes of requests whose DONE has not reached L2,
and never the only copy of a sector, or the record of its loss, whose
VICTIM or POISON has not reached L2. It never leaves a map update in
place whose HBM write was lost.

8.2 TAP reset
-------------

``tap_trst_n`` resets the TAP controller, the instruction register and
MBIST_CTRL, and nothing in the clk domain. Its assertion is asynchronous,
and its release is timed against ``tap_tck`` like the other TAP inputs.
The first TCK cycle after the release can start a scan of the instruction
register.

8.3 Scan mode
-------------

With ``scan_mode`` high the synchronizers are bypassed, and ``rst_n``
drives the synchronous resets and the output gating directly. The
synchronizer flip-flops are outside the scan chains, so without the
bypass the tester could not set or clear the reset of the logic during
capture. In scan mode ``rst_n`` is driven by the tester like the other
scan inputs and takes effect at the next clock edge.
