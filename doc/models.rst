.. ----------------------------------------------------------------------
.. models.rst
.. Murphi models of the request protocol and pipeline
.. ----------------------------------------------------------------------

================================
Annatto-DCS protocol models
================================

1 Models
========

Two Murphi models check the ordering rules of a slice. The message model
(``model/dcs_messages.m``) follows the messages between L2, the tracker,
HBM, the fallback map and the codec for one slice. The pipeline model
(``model/dcs_pipeline.m``) follows the decode pipeline, the return buffer
and the codec credits cycle by cycle. Both are checked with Debian's
``rumur`` (2025.02.02), whose generated C is compiled with
``cc -O2 -mcx16 -pthread`` and run on 4 threads (``MODEL_THREADS``) under
a limit of 300 seconds.

Each model is cut to the smallest size at which requests meet on one set,
one buffer or one credit. The run figures below are from ``make model`` on
the 15-core project machine.

============  ===========================================  ===========  ===========  ========  ======
Model         Size                                         States       Time         Memory    Result
============  ===========================================  ===========  ===========  ========  ======
messages      2 entries, 2 sets, 2 tags, 2 data values,    8,884,484    164-165 s    700 MB    pass
              2 credits, 2 map slots, 2 buffer slots,
              3 requests, one fault or one reset a run
pipeline      2 entries, 4 buffer slots in 2 banks,        1,054,574    25 s         50 MB     pass
              2 credits, 3 requests
============  ===========================================  ===========  ===========  ========  ======

A state of the message model takes 435 bits and one of the pipeline
model 149 bits. The figures are from the runs that followed the posted
fallback writes of case M-7: two of the message model and one of the
pipeline model, each on 3 threads (``MODEL_THREADS=3``) on a shared
machine. The memory of the message model is the verifier's peak resident
size in one of them. Before M-7 the message model took 8,625,948 states
and 136 to 152 s on 4 threads.

2 Message model
===============

2.1 Scope
---------

One slice is modelled with its neighbours. L2 sends READ, WRITE and FILL
requests on two sets and two tags, and receives every response. HBM holds
one beat for each sector of each set, in the normal or the fallback
format, and returns reads in any order. The map holds two slots, and the
codec is reached through two credits. A run may contain
one double error, on one or both sectors of a set, or one core reset, but
not both.

The abstractions below keep the model small. Each gives the same
accepted messages as the design, or a superset of them.

- A request is sent only when the head of the queue would accept it. A
  request that waits at the head gives the same sequences of accepted
  requests, because nothing behind it is accepted meanwhile.
- A normal request issues all of its reads when it is accepted, once the
  return buffer has room for them. The order of one entry's reads is not
  visible in the messages.
- The HBM controller is taken to apply its commands in the order it
  accepts them, so a read sees every write accepted before it. A read
  therefore takes its beat from the array when it is issued.
- The two transfers of a WRITE or FILL are one step, and both sectors
  carry one data value.
- A FILL carries both sectors. Partly valid clean lines still arise from
  a WRITE on a filled line.
- A fault lands only in a set with nothing in flight. A fault that lands
  between an entry's reads acts as one that landed before or after the
  entry.
- The map is an associative store of two slots. Slot search, the home
  vector and its rebuild are not modelled. Sets outside the model may hold
  slots, and sets of the model may start in the fallback format with
  their line invalid. The start layouts are: no free slot, one free slot,
  one set converted with a slot left, and both sets converted.
- The fallback engine serves one entry from its first map access to its
  last map write. The codec's landing is one step with the beat's arrival.
- The return buffer is a queue of two responses, reserved at read issue.
  A side response goes to L2 only when the queue is empty.
- A fallback HBM write changes the array when it is issued and is posted
  until the engine moves on to the map words. A core reset withdraws
  any subset of the posted writes and puts back the beats they replaced.
  Writes are posted only while the run still has its reset to come,
  since their acceptance cannot be seen otherwise. Normal writes are
  applied at issue and never withdrawn.

2.2 Checks
----------

L2 keeps, for each sector of each set, the content it expects from the
responses it has received: valid, tag, dirty and data. A POISON clears the
expectation, a VICTIM makes the sector clean, and a DONE installs the
request's sectors. After a core reset the expectation is taken again from
the array and the map, because the requests in flight are lost. The
properties below are checked in every state.

==============================  ==========================================================
Property                        Check
==============================  ==========================================================
Ownership                       At most one live entry per set. Every beat and codec
                                result belongs to the entry and set that issued it. An
                                HBM read tag is never in flight twice.
Unexpected messages             A beat, codec result or response that its entry does not
                                expect is an error.
HIT data                        A HIT carries the data last written to that sector with
                                that tag.
VICTIM data                     A VICTIM carries the resident dirty data and its tag, and
                                only for a sector that L2 expects dirty.
No silent loss                  In a set with nothing in flight, every sector that L2
                                expects dirty is held with its tag and data, and nothing
                                is held that L2 did not write. A MISS never hides dirty
                                data. A DONE never replaces a dirty sector of another tag
                                that was not returned as a VICTIM. Dirty data leaves only
                                through a VICTIM or a POISON.
Map pairing                     In a set with nothing in flight, a valid map sector
                                points at a fallback beat written for the map's tag.
Order                           Same-set requests are served in order. A DONE follows
                                every VICTIM and POISON of its entry. An entry retires
                                after its writes and map updates, and a READ after an
                                answer for every sector of its mask.
Quiet time                      A beat of a read issued before a core reset is dropped
                                and never used.
Deadlock                        Every state other than the idle end of a run has a
                                successor (rumur ``--deadlock-detection stuck``). A
                                stuck state reachable before the reset is also reached
                                with the reset spent at the start of the run.
==============================  ==========================================================

Cover points confirm that the run reaches the cases of interest. All of
the following are reached: a double error met by a WRITE or FILL, a set
entered in the map, a set refused by a full map, the VICTIM of the other
sector after a double error, a stale beat dropped in the quiet time, the
key invalidated before a fallback miss write, a fallback write withdrawn
by a reset, fallback HIT and VICTIM through the codec, an uncorrectable
fallback beat, both credits in use, a fallback command waiting for a
credit, a side response waiting behind a queued beat, two entries in
flight, and a line left with two tags by a reset.

2.3 Left out
------------

The message model leaves out CONFIG requests, map clear and MBIST,
corrected single errors, the slot search and home vector of the map, the
HBM command handshake of reads and normal writes, and the sector order
of the writes within a cycle. A normal write dropped by a reset after
its DONE (section 8.1 of the interface specification) is therefore not
reached.
It runs at most three requests, so sequences that need four requests on
one set (for example two fallback lines contending for the credits) are
reached only through the start layouts. With one fault a run, a second
double error on the re-read of the other sector is not reached, and
neither is a double error together with a reset.

3 Pipeline model
================

3.1 Scope
---------

The pipeline model advances one clock cycle per step. Each cycle takes
its inputs freely: ``l2_rsp_ready``, which outstanding read returns at the
HBM port, which codec request lands, whether a WRITE beat or a re-read at
stage 3 finds a dirty sector, and the next request offered to the head.
The request kinds are a one- and a two-sector READ, a two-sector READ
whose first beat is a double error (so it re-reads the other sector
after both beats), a WRITE with its two reads, two writes and DONE, a
one- and a two-sector fallback READ through the credits, and a CONFIG
packet.

The model holds the head, two tracker entries, R0 to R3, the return
buffer (4 slots, slot i in bank i mod 2, with write and read pointers and
the drain register), R4, the reservation count and two credit registers
with their landing state. One HBM command is issued per cycle, with the
fallback engine and the re-read first, then the write issuer, then the
head. The only stall is a read waiting for a reservation or a credit. The
only bypass is a beat from stage 3 to R4.

3.2 Checks
----------

The properties below are checked as assertions inside the cycle or as
invariants.

==============================  ==========================================================
Property                        Check
==============================  ==========================================================
Five-cycle path                 A ghost flag is set whenever the queue and R4 are empty,
                                and cleared in any cycle in which R4 holds a response and
                                L2 is not ready. While it is set, every beat that gives a
                                response at stage 3 must bypass to R4.
No loss or duplicate            Each beat response is numbered at stage 3. L2 must take
                                the numbers in order without a gap. A beat is loaded into
                                R4 only for an entry that still owes one.
Arrival order                   As above, through the banks and the drain register.
Banks                           A bank is never read and written in one cycle. The drain
                                waits one cycle on a clash.
Reservations                    The count equals the normal reads in flight plus the
                                queued beats, never exceeds 4, and a queued beat always
                                finds a slot.
Credits                         A fallback beat always finds its credit, and a codec
                                result always lands in its own register.
Side responses                  A side response takes R4 only when no beat at stage 3
                                and no queued beat needs it, and it always leaves once
                                traffic stops: every state other than the idle end has a
                                successor that differs from it (rumur
                                ``--deadlock-detection stuttering``).
==============================  ==========================================================

All cover points are reached: a full return buffer, a re-read waiting
for a reservation, the drain skipping on a bank clash, a side response
waiting behind queued beats, both credits in use, and a beat queued
behind a stall.

The checks were shown to be live by four changes to the model, each
found within seconds: a side response given R4 ahead of a stage 3 beat
("beat delayed while L2 was ready"), the drain without its skip ("bank
read and written in one cycle"), a tracker side register never served
(deadlock), and the bypass of case P-1 below ("beat response out of
arrival order").

3.3 Left out
------------

The pipeline model leaves out sets, tags and data (the message model
covers them), the map, core resets and the quiet time, the codec link
chain (a landing may take any number of cycles), map MISS side responses
(the DONE uses the same side register), and the HBM command handshake.
It holds 4 buffer slots for 128 and 2 entries for 64, and runs at most
three requests.

4 Findings and decisions
========================

The first runs found the cases below, except M-7. Each finding is a
rule that the model now follows, and each can be replayed by setting its
switch to false at the top of the model. M-1 to M-5 and M-7 concern the
interface specification (M-2 is in its current text), M-6 confirms one
of its rules, and P-1 concerns the microarchitecture.

=====  ==============================  ==================================================
ID     Switch                          Rule the model follows
=====  ==============================  ==================================================
M-1    ``POISON_ON_WRITE``             A WRITE or FILL answers POISON for each sector whose
                                       normal beat is uncorrectable, before its DONE, and so
                                       does the re-read of the other sector.
M-2    ``POISON_ON_FALLBACK_VICTIM``   A fallback victim that the codec cannot decode is
                                       answered POISON in place of the VICTIM.
M-3    ``INVALIDATE_FIRST``            On a fallback miss with the line valid, the key word is
                                       rewritten with its line valid bit clear before the
                                       first fallback HBM write.
M-4    ``TAG_BEFORE_KEY``              A fallback WRITE or FILL writes the tag word before
                                       the key word.
M-5    ``SECTOR_WRITE_RULE``           A WRITE or FILL rewrites a sector outside its mask
                                       unless that sector decoded cleanly with the line valid
                                       and the request's tag.
M-6    ``QUIET_COVERS_LATENCY``        The quiet time after a core reset lasts until every
                                       read issued before it has returned.
M-7    ``ACCEPT_BEFORE_MAP``           A fallback WRITE or FILL writes its final map words
                                       only after the controller has taken every fallback
                                       write of the request.
P-1    ``DRAIN_COUNTS_AS_QUEUED``      The queue counts as empty for the bypass only when
                                       both banks and the drain register are empty.
=====  ==============================  ==================================================

M-1. Section 5.2 of the interface specification answers POISON only for
the faulted sector of a READ. A WRITE or FILL that meets a double error
then drops the faulted sector without a response: its content is
overwritten when the set is refused, and abandoned when the set enters
the map. When that sector held dirty data, L2 is never told. The model
found it first with a full map. A VICTIM is impossible, because
the tag and state of the faulted beat are unknown, so POISON is the only
report. The model answers POISON at the WRITE for every faulted sector.
Section 5.2 now keeps a faulted sector of unknown owner outside the
mask of a WRITE on an entered set poisoned in the map and reports it to
its later readers instead. The model keeps no map state, so it does not
represent that case.

M-2. Section 5.3 gives the fallback victim read no outcome for an
uncorrectable beat, and the dirty sector was lost with only a DONE. The
current text of section 5.3 now answers POISON, and the model agrees.

M-3. Section 5.3 does not order the fallback HBM writes against the map
writes. When the new line's data is written first and a core reset falls
before the map update, the map keeps the old tag with the sector valid
and the array holds the new line's data. After the quiet time a READ of
the old tag is a HIT with the new line's data, and a later miss returns
that data as the old line's VICTIM. Writing the map first fails the
other way round. Clearing the line valid bit first makes any cut leave
the line invalid, which loses only data that the cut request was
replacing or had already returned.

M-4. With the key word written first, a reset between the two map writes
leaves a valid key beside a tag word that was never written, or that
belongs to an earlier line. Written tag first, the key still shows the
line invalid (after M-3 or after a conversion), so either cut is safe.

M-5. A core reset between the two HBM writes of a WRITE or FILL miss
leaves a line whose sectors carry different tags, because each beat
carries its own tag. Section 4.3 judges a hit on the line: a cleanly
decoded sector with the line valid and the request's tag. On such a line
a WRITE that matches one sector writes only its mask, and the other
sector stays resident under its own tag. If it is clean, it stays
readable although L2 was told the line was replaced. If it is dirty, the
per-beat VICTIM returns it, but it stays in the array and is returned
again by a later miss. The per-sector rule gives the same result as
section 4.3 on every line whose sectors agree, and makes the next WRITE
or FILL repair a split line. Independently of this rule, a VICTIM that
reached L2 before a core reset is sent again when the reset fell before
the WRITE's HBM writes, and the specification should say so.

M-6. This is DR-7's case. With the quiet time ended early, a new request
reuses an entry whose read is still in flight, so its HBM tag is in
flight twice and the old beat can be taken as the new read's. The quiet
time of section 8.1 prevents it as long as it exceeds the controller's
longest read latency.

M-7. This case was found in the RTL after the models were written, and
the model gained the posted writes of section 2.1 to reproduce it. With M-3 and
M-4 in place, the engine still wrote its tag and key words once its
fallback writes were in the command register. A core reset while the
controller held ``hbm_cmd_ready`` low withdrew the writes, and the key
then showed the new tag valid beside the old line's beats. A later READ
of the new tag was a HIT with the old line's data. With the switch false
the model finds it in under a second ("map never pairs a tag with
another tag's data"): a set converted with its line invalid, a WRITE of
one sector, its posted fallback write, both map words, and a reset that
withdraws the write. Section 5.2 of the interface specification now
makes the map words wait for the controller.

P-1. Section 2.3 of the microarchitecture lets a beat bypass "when the
queue is empty". If that looks at the banks alone, a beat that has just
been read into the drain register is overtaken by the next stage 3 beat
when R4 frees.

The message model also depends on one rule that the interface
specification assumes without stating it: the HBM controller returns, for
a read, the data of every write to the same address that it accepted
before the read. An entry retires once the controller has taken its
writes, not once they are completed, so the next request to the set
relies on that order.

5 Testbench cases
=================

Each counterexample gives one testbench run. The table below lists them
with the expected outcome. Sets are S and T, tags are A, B and C, and a
double error is injected by flipping two bits of the stored beat.

=====  =========================================================  ======================================
Case   Sequence                                                   Expected
=====  =========================================================  ======================================
M-1    Fill the map. WRITE {A, S, sector 1}. Double error in      POISON for sectors 0 and 1, then DONE.
       both sectors of S. WRITE {A, S, sector 0}. Repeat with a   READ {A, S, sector 1} then gives MISS.
       free map slot.                                             With a free slot, POISON for sector 0,
                                                                  then DONE, and READ {A, S, sector 1}
                                                                  gives POISON.
M-2    Enter S in the map with a double error. WRITE {A, S,       POISON for sector 1, then DONE.
       sector 1}. Make one word of the sector 1 fallback beat
       uncorrectable. WRITE {B, S, sector 0}.
M-3    Enter S in the map. WRITE {A, S, sector 1}. WRITE {B, S,   READ {A, S, sector 1} never returns
       both}, and sweep ``rst_n`` over the cycles around its      B's data.
       fallback HBM writes. After the quiet time, READ {A, S,
       sector 1}.
M-4    Enter S in the map with READ {B, S, sector 0} meeting a    READ {B, S, sector 1} is a MISS. READ
       double error. WRITE {A, S, sector 1}, and sweep ``rst_n``  {A, S, sector 1} is a MISS or a HIT
       over the cycles after its fallback HBM write. After the    with the WRITE's data.
       quiet time, READ {A, S, sector 1} and READ {B, S,
       sector 1}.
M-5    WRITE {A, S, sector 1}. FILL {B, S, both}, with ``rst_n``  The READ is a MISS.
       in the cycle after its HBM write of sector 0. After the
       quiet time, WRITE {A, S, sector 1}, then READ {B, S,
       sector 0}.
M-5d   WRITE {A, S, sector 1}. WRITE {B, S, sector 0}, with       The repeated WRITE returns A's sector
       ``rst_n`` in the cycle after its HBM write of sector 0.    1 as a VICTIM. WRITE {C, S, both}
       After the quiet time, WRITE {B, S, sector 0} again, then   returns B's sector 0 as a VICTIM and
       WRITE {C, S, both}.                                        nothing of A.
M-6    READ {A, S, both} and READ {B, T, both} in flight. Assert  No response for the old reads. Every
       ``rst_n``. The controller returns the old beats during     response after the quiet time is
       the quiet time, the last one in its final cycle. Send      checked.
       READ {A, S, both} in the first cycle that
       ``l2_req_ready`` is high.
M-7    Enter S in the map. WRITE {A, S, both}. WRITE {B, S,       READ {B, S, both} is a MISS with tag
       both} with ``hbm_cmd_ready`` held low from its first       0 for both sectors, never a HIT with
       fallback HBM write, and ``rst_n`` 30 cycles after its      A's data.
       second. After the quiet time, READ {B, S, both}.
P-1    Two-sector READ. A CONFIG response holds R4 with           The two responses leave in arrival
       ``l2_rsp_ready`` low when the first beat reaches stage     order.
       3. Raise ``l2_rsp_ready`` in the cycle the second beat
       reaches stage 3.
P-2    Hit stream with ``l2_rsp_ready`` always high, and a DONE   Every beat is answered exactly 5
       or CONFIG response ready in the cycle each beat reaches    cycles after it arrives.
       stage 3.
=====  =========================================================  ======================================

Cases M-3 to M-5d are the bench tests ``cut_m3``, ``cut_m4``, ``cut_m5``
and ``cut_m5d``. Each runs its request once without a reset to find the
cycles of its first HBM write and its DONE, then again on a fresh set for
every reset cycle from shortly before that write to just after the DONE.
For M-3 and M-4 the READs after the quiet time are compared with the three
lines that a cut may leave (the line before the request, the line that it
installs, or the line invalid), and the model continues from the one
that matches.

6 Running the models
====================

``make model`` builds and runs both models and fails on any error, an
unreached cover point or a run past 300 seconds. It needs ``rumur``,
installed with ``apt-get install -y rumur``, and is not part of CI. The
logs are ``build/model/dcs_messages.log`` and
``build/model/dcs_pipeline.log``. A counterexample is replayed by setting
its switch to false and running ``make model`` again. The trace is then
in the log. The messages model uses ``--deadlock-detection stuck`` and the
pipeline model ``--deadlock-detection stuttering``, as set in
``model/model.mk``.
