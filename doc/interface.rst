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

``tap_tdo`` changes on the falling edge of ``tap_tck``, as IEEE 1149.1
requires. In the RTL ``scan_out`` is tied low; the chains are stitched
after placement.

3.2 Slice
---------

``dcs_slice`` has the functional ports of one slice without the slice
number (``hbm_*``, ``l2_*``), ``clk`` and ``rst_n``, and the ports below,
which connect it to the top.

=========================  ====  =====  ====================================
Port                       Dir   Width  Description
=========================  ====  =====  ====================================
``slice_id``               in    3      slice number, tied at the top
``codec_req_valid``        out   1      codec request valid
``codec_req_ready``        in    1      the link stage has a free slot
``codec_req_kind``         out   2      0 decode, 1 encode, 2 configuration
``codec_req_credit``       out   1      landing register of the request
``codec_req_data``         out   288    request payload
``codec_rsp_valid``        in    1      codec response for this slice
``codec_rsp_kind``         in    2      kind of the request answered
``codec_rsp_credit``       in    1      landing register to load
``codec_rsp_status``       in    2      bit 0 corrected, bit 1 uncorrectable
``codec_rsp_data``         in    288    response payload
``cfg_map_clear``          in    1      one-cycle pulse: clear the map
``map_sets``               out   8      sets held in the fallback map
``map_refused``            out   8      sets refused by a full map
``mbist_run``              in    1      MBIST run request (level)
``mbist_select``           in    6      macros of this slice to test
``mbist_done``             out   1      the slice's run has finished
``mbist_fail``             out   6      per-macro fail flags (section 7.3)
``mbist_active``           out   1      the slice has taken its macros
``scan_mode``              in    1      scan test mode
``scan_en``                in    1      scan shift enable
``scan_in``                in    8      scan chain inputs
``scan_out``               out   8      scan chain outputs
=========================  ====  =====  ====================================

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
An entry retires only after all of its HBM writes and fallback map updates
have been issued, so a later request to the set sees the HBM array and the
map as the earlier one left them.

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
4      POISON    0                              0
5      CONFIG    0                              register data in bits 31:0
=====  ========  =============================  =============================

Codes 6 and 7 are never sent. ``l2_rsp_sector`` names the sector; a DONE
names the lowest sector of the mask, and a CONFIG names sector 0.

A READ sector is a HIT when its line is valid, its tag equals the
request's and the sector is valid. Otherwise it is a MISS, or a POISON
when it cannot be decoded. A READ leaves the HBM array unchanged except
as section 5.2 describes.

A WRITE or FILL reads both sectors of the set first, and judges each
sector on its own. A sector matches when it decodes cleanly with the
line valid and the request's tag. Every sector that does not match and
is valid and dirty is returned as a VICTIM, and every sector that cannot
be decoded is answered POISON. Then the sectors in the mask are written
with the new data, and a sector outside the mask is rewritten with zero
data and its valid and dirty bits clear unless it matches, in which case
it is left as it is. Every written sector carries the request's tag, the
line valid bit, and its valid bit when it is in the mask; a WRITE sets
the dirty bit and a FILL clears it. On a line whose two sectors agree
this is the usual rule: a hit writes the mask, a miss writes both
sectors. Each WRITE and FILL gets exactly one DONE, after its VICTIMs and
POISONs and after its HBM writes have been issued.

The responses of one READ may come in either sector order. Beats from the
HBM read port are answered in the order in which they arrive. Responses
to other requests, and DONE, CONFIG and fallback responses, may come in
any order relative to them.

4.4 Hit latency
---------------

A read beat for a set that is not in the fallback format is answered on
``l2_rsp_*`` exactly five cycles after it is presented on ``hbm_rd_*``
(beat valid in cycle t, response valid in cycle t+5), provided that
``l2_rsp_ready`` is high in cycle t+5 and in every cycle in which an
earlier response was pending since the slice last had no queued
response. Such a beat never waits: when the response register is busy,
it is queued in the return buffer, and queued responses leave in arrival
order. DONE, MISS without a read, CONFIG and fallback responses take the
response register only in a cycle that no read beat needs, so they never
delay a beat.

4.5 Throughput
--------------

A slice accepts one request transfer per cycle and issues one HBM command
per cycle, so it decodes at most one beat per cycle. A two-sector READ
holds its entry for the read return latency plus about eight cycles, so
with a return latency L the sustained rate of two-sector READs to
distinct sets, with L2 always ready, is about
``min(1, 2 * TRACKER_LINES / (L + 8))`` beats per cycle. The bench's
controller model returns reads after 96 cycles.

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
key        28        line valid
key        27:26     sector dirty, sector 1 and sector 0
key        25:24     sector valid, sector 1 and sector 0
key        23:0      set index
tag        18:0      line tag
=========  ========  ===================================================

Other bits are written as 0 and ignored on reading. The home slot of a set
is ``set[6:0]``. A new set takes the first free slot from its home slot
upwards, wrapping from 127 to 0. A lookup reads key words from the home
slot upwards and stops at the set's own key or at a free slot. A 128-bit
vector of home slots in use, in flip-flops, tells whether any set with a
given home slot is in the map. A request whose home bit is clear skips
the map. The map keeps its contents through ``rst_n``; after the release
of ``rst_n`` the slice rebuilds the vector from the 128 key words. Slots
are never freed, except by a map clear or an MBIST run.

The map's contents are unknown at power-up. The power-up sequence clears
the maps with the configuration register MAP_CLEAR (section 6) before any
READ, WRITE or FILL is sent.

5.2 Double errors
-----------------

When a READ, WRITE or FILL meets a double error in a normal beat of its
set (the faulted sector f), the faulted sector is answered POISON, and
the entry then does the following.

1. The set is entered in the map with its line invalid. When no slot is
   free the set is refused: ``map_refused`` counts it, and the set stays
   in the normal format.
2. When the set was entered, the other sector o is read again, unless it
   is also faulted. If it decodes cleanly and is valid and dirty, and the
   entry has not already returned it as a VICTIM, it is returned as a
   VICTIM with its tag. If it cannot be decoded it is answered POISON.
3. A WRITE or FILL whose set was entered is completed in the fallback
   format (section 5.3) as a miss. One whose set was refused is completed
   in the normal format, by the sector rule of section 4.3.

The map words of a set are written in an order that a core reset cannot
turn into a wrong hit: the tag word before the key word, and on a
fallback miss the key word is first rewritten with the line invalid,
before the first fallback HBM write.

5.3 Fallback operations
-----------------------

A request whose set is in the map is served from the map and the codec.

- READ: for each sector in the mask, the sector is a HIT when the key
  shows the line valid and the sector valid and the map's tag equals the
  request's. A HIT sector is read from HBM, decoded by the codec and
  answered HIT (or POISON when the codec finds it uncorrectable). Any
  other sector is answered MISS without an HBM read.
- WRITE and FILL: hit or miss is judged from the map. On a miss every
  valid and dirty sector is read, decoded by the codec and returned as a
  VICTIM with the map's tag. The sectors in the mask are then encoded by
  the codec and written in the fallback format, the key and tag words are
  written (line valid, the sector valid and dirty bits as in section 4.3),
  and DONE is returned. A victim that the codec cannot decode is answered
  POISON in place of the VICTIM.

6 Configuration registers
=========================

A CONFIG request carries a packet in ``l2_req_data``: bit 40 is set for a
write, bits 39:32 give the register address and bits 31:0 the write data.
The packet travels over the codec links to the configuration decoder,
which answers with a CONFIG response on the same slice carrying the
register's value after the access. A write to a read-only register has no
effect. An address with no register reads 0.

The registers are listed below.

=======  ==============  ======  ============================================
Address  Name            Access  Content
=======  ==============  ======  ============================================
0x00     ID              R       0x0DC5_0100
0x04     SCRATCH         RW      32 bits, reset to 0
0x08     MAP_CLEAR       RW      write bit s to clear slice s's map; bit s
                                 reads 1 from the write until slice s's
                                 map holds no set
0x0C     CODEC_COUNT     R       [31:16] uncorrectable words, [15:0]
                                 corrected words decoded by the codec,
                                 each saturating
0x10+4s  SLICE_STATUS    R       [15:8] sets refused, [7:0] sets in the map
                                 of slice s
=======  ==============  ======  ============================================

SLICE_STATUS follows the map: a set entered after a double error is
counted once the fallback engine has written its key word, which can be
some tens of cycles after the POISON response, since the engine converts
one entry at a time. A map clear writes every map word to 0 and clears
the home vector. The
slice holds ``l2_req_ready`` low from the clear request until the clear is
done, and the clear starts only when the slice has no live entry.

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
domain through a synchronizer. A start is judged only after the 256-cycle
quiet time that follows the release of ``rst_n``, because the slices
rebuild their map records during it. A run is refused when any slice's
map holds a set and the force bit is clear; MBIST_STAT then shows refused
and done, and no macro is touched. The force bit skips that check. It
serves production test at power-up, when the maps hold unknown data, and
is never set in operation. The refusal is judged when the start arrives,
so the start must be given with the L2 request ports idle and every
response received: a set entered by a request still in flight at that
moment is not protected and is cleared by the run.

An accepted run sets busy, takes the selected macros from the functional
logic once each slice has no live entry and no queued response, runs the
slices in parallel, and ends with done set and the fail flags of the run.
Every map word is 0 after a run, and so are the home vectors. A run keeps
busy set for about 2,580 cycles when every slice is idle at the start.

``l2_req_ready`` of every slice is low from the start request until the
run ends. ``tap_trst_n`` does not stop a run. When ``rst_n`` cuts a run
short, the run starts again after the release of ``rst_n`` while the
start bit is still set, before any slice opens its request port. Done,
refused and the fail flags keep their values through ``rst_n``, so a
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

``rst_n`` resets the clk domain. Its assertion acts at once: every valid
and ready output (``l2_req_ready``, ``l2_rsp_valid``, ``hbm_cmd_valid``)
goes low asynchronously, and no port accepts a transfer while the logic
behind it is in reset. The release is synchronized separately at the top, in each codec link
stage and in each slice, so the levels may leave reset one cycle apart;
a link stage accepts a codec request only when it and its slice are out
of reset.

The HBM controller is not reset with the block. After the release a slice
ignores read returns and issues no HBM command for a quiet time of 256
cycles, which must exceed the controller's longest read latency. During
this time it rebuilds its map's home vector. It then raises
``l2_req_ready`` unless an MBIST run is requested. The first cycle in
which ``l2_req_ready`` is high accepts a transfer normally.

A reset loses every request in flight, every queued response and every
pending codec request. The map and the HBM array keep their contents;
HBM writes that were issued before the reset are not undone, so a VICTIM
that reached L2 before the reset can be returned again by a later
request.

The block relies on the controller to return, for a read, the data of
every write to the same address that it accepted earlier, because an
entry retires once its writes are issued, not completed.

A write counts as issued once it is in the slice's HBM command register,
which has one skid register behind it. A core reset that comes while the
controller holds ``hbm_cmd_ready`` low can therefore drop a write whose
DONE or map update has already gone out. This version does not close
that gap.

8.2 TAP reset
-------------

``tap_trst_n`` resets the TAP controller, the instruction register and
MBIST_CTRL, and nothing in the clk domain. Its assertion is asynchronous,
and its release is timed against ``tap_tck`` like the other TAP inputs.
The first TCK cycle after the release can start a scan of the instruction
register.

8.3 Scan mode
-------------

With ``scan_mode`` high the synchronizers are bypassed, so ``rst_n``
resets the flip-flops directly at the next clock edge.
