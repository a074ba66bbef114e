.. ----------------------------------------------------------------------
.. design_review.rst
.. Faults found in the architecture and their fixes
.. ----------------------------------------------------------------------

===========================
Annatto-DCS design review
===========================

1 Findings
==========

The architecture was checked before design work by working concrete cases
through it: area and pins against the floorplan, budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. Every fault below was shown with its failing case, and the plan
was fixed before design work went on. No target was relaxed. A fault is
rated serious when the plan, as written, would have failed a
requirement.

The findings, their fixes and the tests or runs that cover them are
listed below. A cover marked planned has not run yet, and a fix marked
open has not been made.

+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| ID     | Failing case                         | Severity | Fix                                  | Covered by                   |
+========+======================================+==========+======================================+==============================+
| DR-1   | READ {T1, S} sector 0, then READ     | serious  | Requests name a whole line with a    | ``+test=collide`` and        |
|        | {T2, S} sector 1. A tracker holding  |          | sector mask. Entries never merge,    | ``make model``               |
|        | only the set joins them and answers  |          | and any request to a set in flight   | (model/dcs_messages.m)       |
|        | the second with line T1's data, or   |          | waits at the head of the queue.      |                              |
|        | waits for the register file port     |          |                                      |                              |
|        | that stage 0 uses every cycle.       |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-2   | With one sector per bank, after a    | serious  | A 128-beat queue striped over both   | ``+test=stall`` and          |
|        | three-cycle L2 stall the drain and   |          | banks in arrival order. The drain    | ``make model``               |
|        | the arriving beat need the same bank |          | skips one cycle on a conflict and    | (model/dcs_pipeline.m)       |
|        | every cycle, so the queue never      |          | then alternates. Space is reserved   |                              |
|        | drains. Queued beats also had no     |          | by count at issue, and beat and      |                              |
|        | identifier, status or tag.           |          | entry state is held in flip-flops.   |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-3   | Three fallback beats in consecutive  | serious  | A credit is taken when the fallback  | ``+test=fallback`` (5-cycle  |
|        | cycles against two credits, with no  |          | beat's HBM command is issued, and    | bound on every normal beat)  |
|        | ready on the HBM return, lose the    |          | each credit has a landing register.  | and ``make model``           |
|        | third. A codec result that reaches   |          | Landed results and configuration     | (model/dcs_messages.m,       |
|        | stage 3 while R3 loads a normal beat |          | answers take R4 only in a cycle that | model/dcs_pipeline.m)        |
|        | has no register.                     |          | no read beat needs.                  |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-4   | Sector 0 has a double error and      | serious  | The entry reads the other sector and | ``+test=double`` and         |
|        | sector 1 is clean and dirty. The set |          | returns it as a VICTIM with its tag  | ``make model``               |
|        | is marked fallback without sector    |          | when it is clean and dirty. The set  | (model/dcs_messages.m)       |
|        | 1's tag or state, so sector 1 is     |          | enters the map with its line         |                              |
|        | later decoded in the wrong format or |          | invalid, the faulted sector is       |                              |
|        | lost.                                |          | answered POISON, and a write in the  |                              |
|        |                                      |          | same entry completes in the fallback |                              |
|        |                                      |          | format.                              |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-5   | Two single-sector FILLs of one line  | serious  | As DR-1, one WRITE or FILL carries   | ``+test=workload`` (figure   |
|        | back to back. The second waits about |          | both sectors as two transfers.       | read_beats_per_kcycle)       |
|        | 105 cycles behind the first, so the  |          |                                      |                              |
|        | slice delivers about 0.3 beat a      |          |                                      |                              |
|        | cycle.                               |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-6   | An MBIST run clears the map while a  | serious  | While any map holds a set a start is | ``+test=mbist`` and          |
|        | set is in fallback, and a later      |          | refused, and MBIST_STAT shows it.    | ``+test=mbist_refuse``       |
|        | write reads the fallback beat as a   |          | ``l2_req_ready`` is low from the     |                              |
|        | normal one and sends a meaningless   |          | start request to the end of the run, |                              |
|        | VICTIM. Requests were still accepted |          | which clears the map. ``tap_trst_n`` |                              |
|        | during a run, and a reset in mid-run |          | does not stop a run, and a run cut   |                              |
|        | left March data in the map.          |          | short by ``rst_n`` starts again      |                              |
|        |                                      |          | before the request port opens.       |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-7   | ``rst_n`` pulses with 64 reads in    | serious  | Valid and ready outputs are forced   | ``+test=reset`` and          |
|        | flight. The controller keeps         |          | low asynchronously by the            | ``make model``               |
|        | returning beats whose entry tags new |          | synchronizer output. After the       | (model/dcs_messages.m),      |
|        | requests reuse, so a new request     |          | release a slice drops read returns   | four-state reset simulation  |
|        | hits on another set's data. A        |          | and issues no HBM command for a      | (planned)                    |
|        | synchronous reset also left          |          | quiet time above the controller's    |                              |
|        | ``l2_req_ready`` high at the first   |          | longest read latency.                |                              |
|        | edge of reset.                       |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-8   | Sets 0x000005 and 0x000085 both take | serious  | Open addressing with the full set    | ``+test=mapfill``            |
|        | a double fault. A map indexed by     |          | index in the key word, and a 128-bit |                              |
|        | ``set[6:0]`` refuses the second, and |          | home-slot vector in flip-flops,      |                              |
|        | random faults meet the first refusal |          | rebuilt after reset.                 |                              |
|        | at about 14 of 128 sets.             |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-9   | Each bump of a rail serves about     | serious  | The 2.4% is shared as 2.0% for the   | ``signoff`` ir at both       |
|        | 5,000 um2. At about 1.7 W/mm2 the    |          | top and 0.4% for a slice. Each bump  | levels and the project's sum |
|        | top's drop with stock strap density  |          | is modelled as its pad on the M9     | of the two drops (planned)   |
|        | is near 2.6%, against a share of     |          | straps, and the M8 and M9 mesh is    |                              |
|        | 1.7%, while a slice's own drop is    |          | about twice the stock density. The   |                              |
|        | near 0.2%.                           |          | plan carries a power estimate.       |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-10  | A 64x256 macro has 512 data pins in  | serious  | Return buffers against the south     | ``flow/check_floorplan.tcl`` |
|        | the lower 32 um of its pin edge, one |          | edge, write buffers flipped against  | in CI (macro positions,      |
|        | per M4 track. The map beside the     |          | the north edge, so both rows turn    | keep-outs) and the slice's   |
|        | south-west return buffer covered     |          | only address and control pins to the | global-route congestion      |
|        | them, leaving M6 alone for 512 nets  |          | band, with the map and register file | (36.4% of tracks, no         |
|        | and the straps.                      |          | in the band at the core edges.       | overflow, s10)               |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-11  | With queues at the centre the top    | serious  | The codec and its cluster move to    | scan chain check (lengths,   |
|        | holds about 9,600 flip-flops. Equal  |          | the west end, and the link stages    | lockup latches, order) and   |
|        | segments need about 150 each, but    |          | form one chain with no queues. Each  | scan shift simulation        |
|        | only about 75 lie near each outer    |          | chain takes an equal share of the    | through every chain (planned |
|        | slice, three times the 2% tolerance. |          | cluster near the scan pins and its   | until the chains are         |
|        |                                      |          | own slice's link segment.            | stitched in the next pass)   |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-12  | At FF a crossing path is about 60    | serious  | Skew at the codec link crossings is  | flat timing script at SS and |
|        | ps. With 100 ps of skew, 8 ps of     |          | held to 30 ps at SS and FF by        | FF, with skew and hold       |
|        | hold uncertainty and OCV, each of    |          | balancing each link stage's branch   | buffer count at the          |
|        | about 9,600 crossing bits needs      |          | to the slice abstract's insertion    | crossings (planned)          |
|        | about six hold buffers.              |          | delay. The block limit stays 100 ps. |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-13  | The map macros power up with random  | serious  | Every tag word holds a check pattern | ``+test=power_up`` with      |
|        | bits, which rst_n keeps, so about 64 |          | that no uniform word or March        | ``+macro_init=random``, and  |
|        | of 128 key words read as sets in     |          | background can form. After each      | ``+test=mbist`` with         |
|        | use. A FILL to such a set returns    |          | release of rst_n the slice reads all | ``+macro_init=ones``         |
|        | random data as a dirty VICTIM, and   |          | 128 patterns and clears the map      |                              |
|        | an MBIST start without force is      |          | unless every one is intact, before   |                              |
|        | refused. A reset during March C-     |          | it accepts a request or an MBIST     |                              |
|        | leaves ones with the same effect.    |          | start is judged.                     |                              |
|        | Before the fix SLICE_STATUS read 64  |          |                                      |                              |
|        | sets after random contents and 128   |          |                                      |                              |
|        | after all ones, and a FILL to a set  |          |                                      |                              |
|        | named by a random key ended without  |          |                                      |                              |
|        | its HBM reads and VICTIM.            |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-14  | Line B holds sector 0 dirty, its     | serious  | The set enters the map under the tag | ``+test=lost_dirty``, in the |
|        | only copy, and sector 1 clean.       |          | read from the good sector, with a    | run of the double test       |
|        | Sector 0 takes a double error and    |          | poison bit for the faulted one.      |                              |
|        | READ A sector 0 comes first. A is    |          | Reads under that tag get POISON and  |                              |
|        | answered POISON and the set enters   |          | other tags miss. Replacing the line  |                              |
|        | the map with its line invalid, so a  |          | answers the sector POISON in place   |                              |
|        | later READ B misses and L2 fetches   |          | of its VICTIM, and a WRITE of the    |                              |
|        | stale data from expansion memory     |          | sector clears the bit.               |                              |
|        | with no error. Before the fix READ A |          |                                      |                              |
|        | was answered POISON.                 |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-15  | READ A sector 0 misses and retires.  | serious  | A FILL writes only the sectors of    | ``+test=late_fill``, in the  |
|        | Before the fill that L2 fetched      |          | its mask that are not already valid  | run of the collide test      |
|        | arrives, WRITE A sector 0 installs   |          | under its tag, in both formats, and  |                              |
|        | newer dirty data. The FILL then      |          | a present sector keeps its dirty     |                              |
|        | hits, overwrites the sector with the |          | bit. A FILL whose mask is present in |                              |
|        | old data and marks it clean, so the  |          | full issues no HBM write.            |                              |
|        | newer data is lost. Before the fix   |          |                                      |                              |
|        | the FILL wrote sector 0 and a later  |          |                                      |                              |
|        | READ returned the old data.          |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-16  | rst_n falls just before a clk edge   | serious  | The reset synchronizers sample       | ``+test=reset_edges``, in    |
|        | while the request unit writes a map  |          | assertion as well as release, and    | the run of the reset test,   |
|        | word. The asynchronously asserted    |          | their output drives every functional | and a check in every run     |
|        | reset reaches the synchronous-reset  |          | reset and the output gating, so      | that the valid and ready     |
|        | flip-flops inside their setup        |          | rst_n acts only at clk edges. A map  | outputs change only at clk   |
|        | window, so part of the map address   |          | update that has written its tag word | edges                        |
|        | is cleared while the write enable    |          | always writes its key word in the    |                              |
|        | holds, and another set's record is   |          | next cycle.                          |                              |
|        | overwritten. The HBM controller also |          |                                      |                              |
|        | sees cmd_valid fall between edges.   |          |                                      |                              |
|        | Before the fix hbm_cmd_valid and     |          |                                      |                              |
|        | l2_req_ready changed 2 ps and 941 ps |          |                                      |                              |
|        | after a rising edge.                 |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-17  | Reads stream with one cycle in 18    | serious  | Each return-buffer bank has a hold   | ``+test=stall_latency``, in  |
|        | free of beats, and a short L2 stall  |          | register for the head or the slot    | the run of the stalls test   |
|        | leaves nine responses queued. A free |          | after it, and a bank that takes no   |                              |
|        | cycle shortens the queue by one, but |          | arriving beat reads ahead. A queued  |                              |
|        | the next arrival then needs the      |          | response then loads R4 in every      |                              |
|        | drain's bank and the drain skips, so |          | cycle in which R4 is free, so each   |                              |
|        | the queue never empties and every    |          | free cycle removes one.              |                              |
|        | later hit is answered about nine     |          |                                      |                              |
|        | cycles late. Before the fix hits     |          |                                      |                              |
|        | came 13 to 15 cycles after their     |          |                                      |                              |
|        | beats with L2 ready throughout.      |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-18  | With the ``write_held`` term taken   | serious  | The bench's DONE check allows no     | The DONE check of every      |
|        | out of the tracker's DONE request,   |          | write of the request that the        | bench run. Without the term  |
|        | so that DONE again follows the       |          | controller has not taken at an edge  | ``+test=basic``,             |
|        | writes into the command queue, the   |          | before the one that takes the DONE.  | ``+test=collide``,           |
|        | bench passes 15 of 15 runs. Its DONE |          | All twelve bench runs pass on this   | ``+test=reset`` and          |
|        | check still allows two writes short  |          | RTL. With the term removed (the      | ``+test=held_write`` fail.   |
|        | of the port, the superseded rule, so |          | script tracker_done_before_taken.sed |                              |
|        | the DONE rule of the interface       |          | in tests/cases) four runs fail at a  |                              |
|        | specification, sections 4.3 and 8.1, |          | DONE, for example at slice 3, cycle  |                              |
|        | has no check that fails. With the    |          | 1112 of the collide test, where the  |                              |
|        | check allowing none, that RTL sends  |          | DONE of id 11 is taken while one of  |                              |
|        | the DONE of id 170 on slice 5 at     |          | its writes is not. With the earlier  |                              |
|        | cycle 1301 of the basic run with one |          | check only ``+test=held_write``,     |                              |
|        | of its writes not yet taken.         |          | added after this finding, failed on  |                              |
|        |                                      |          | that RTL, on a write acknowledged by |                              |
|        |                                      |          | DONE and missing from HBM after its  |                              |
|        |                                      |          | reset.                               |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-19  | A fallback WRITE miss sends its last | serious  | No new run was needed. The run       | ``+test=cut_fallback`` (its  |
|        | sector write, the controller holds   |          | ``+test=cut_fallback``, which the    | held cases)                  |
|        | ``hbm_cmd_ready`` low, and ``rst_n`` |          | bench of this finding did not yet    |                              |
|        | falls before the write is taken.     |          | have, holds ``hbm_cmd_ready`` low in |                              |
|        | Section 8.1 of the interface         |          | some of its cases from the first     |                              |
|        | specification promises that no map   |          | fallback write of a WRITE miss until |                              |
|        | update stays for a lost write, and   |          | ``rst_n`` has fallen, and then READs |                              |
|        | the engine waits in ``E_NEXT`` for   |          | the set under the old and the new    |                              |
|        | it. With that wait removed the tag   |          | tag. With the wait removed (the      |                              |
|        | and key words are written in the two |          | script tracker_map_before_taken.sed  |                              |
|        | cycles after the write enters the    |          | in tests/cases) the run fails at     |                              |
|        | queue, the key shows the sector      |          | slice 2 for the reset 44 cycles      |                              |
|        | valid under the new tag over the old |          | after acceptance, with ready low     |                              |
|        | HBM data, and the bench still passes |          | from cycle 29: the READ under the    |                              |
|        | 15 of 15 runs.                       |          | new tag is answered HIT with the old |                              |
|        |                                      |          | line's data. The run passes on this  |                              |
|        |                                      |          | RTL.                                 |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-20  | The microarchitecture, section 2.3,  | minor    | Fixed. Section 2.3 names the copies  | document only                |
|        | says that ``hbm_cmd_ready`` reaches  |          | and the 15 flip-flops, and its       |                              |
|        | six flip-flops and that the read     |          | figures come from a synthesis of the |                              |
|        | pointer selects the HBM outputs, and |          | current RTL.                         |                              |
|        | quotes s21 figures for that RTL. The |          |                                      |                              |
|        | RTL selects them by ten copies of    |          |                                      |                              |
|        | the read pointer, so                 |          |                                      |                              |
|        | ``hbm_cmd_ready`` reaches 15         |          |                                      |                              |
|        | flip-flops (the pointer, ten copies, |          |                                      |                              |
|        | two slot valid bits, the valid       |          |                                      |                              |
|        | flip-flop and ``cmd_accept``). The   |          |                                      |                              |
|        | quoted endpoint count and output     |          |                                      |                              |
|        | slack belong to the earlier          |          |                                      |                              |
|        | revision.                            |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-21  | The microarchitecture, section 2.3,  | minor    | Fixed in section 2.3, whose text now | document only                |
|        | and the tracker's comment say that   |          | is made when the slot becomes the    |                              |
|        | the identifier lookup is made up to  |          | head or the slot after it, and that  |                              |
|        | one cycle before the response loads  |          | it holds because ``entry_owed``      |                              |
|        | R4. With R4 full and                 |          | counts the response from stage 3     |                              |
|        | ``l2_rsp_ready`` low from cycle c, a |          | until the cycle after its load into  |                              |
|        | beat of entry e that arrives in      |          | R4.                                  |                              |
|        | cycle c becomes the head, and        |          |                                      |                              |
|        | ``head_id`` takes e's identifier at  |          |                                      |                              |
|        | the end of cycle c. If ready stays   |          |                                      |                              |
|        | low for 100 cycles, the lookup is    |          |                                      |                              |
|        | 100 cycles older than the load. The  |          |                                      |                              |
|        | identifier still holds because the   |          |                                      |                              |
|        | entry owes the response throughout,  |          |                                      |                              |
|        | but a change that frees entries      |          |                                      |                              |
|        | sooner on the strength of the        |          |                                      |                              |
|        | one-cycle window would return a      |          |                                      |                              |
|        | wrong identifier.                    |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-30  | Slot 0 holds set 0x000100 and slot 1 | serious  | The zeroing and the march address    | none yet (no bench run       |
|        | set 0x000200, whose home slot is     |          | the map with bit 0 inverted, so each | resets the slice during a    |
|        | also 0. rst_n falls as MAP_CLEAR     |          | slot's tag word, which holds the     | map clear)                   |
|        | reaches the slice, so the first      |          | check pattern, is written ahead of   |                              |
|        | reset edge is the one that writes    |          | its key word and a reset at any      |                              |
|        | the key word of slot 0, the          |          | cycle of a zeroing breaks a pattern. |                              |
|        | zeroing's first word. Every check    |          |                                      |                              |
|        | pattern is intact, so the check      |          |                                      |                              |
|        | keeps the map (map_sets 1, slot 1    |          |                                      |                              |
|        | unchanged). A READ of 0x000200 stops |          |                                      |                              |
|        | at the free slot 0 and reads its     |          |                                      |                              |
|        | fallback beats as normal ones, and   |          |                                      |                              |
|        | once another set takes slot 0 it is  |          |                                      |                              |
|        | answered from the record that the    |          |                                      |                              |
|        | clear should have removed. Section 6 |          |                                      |                              |
|        | of the interface specification says  |          |                                      |                              |
|        | the map is then cleared.             |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-31  | MAP_CLEAR reaches the slice at cycle | minor    | Section 6 now gives both cases.      | none yet                     |
|        | 284 and again at 385, during the     |          |                                      |                              |
|        | zeroing. The interface specification |          |                                      |                              |
|        | (section 6) serves the second after  |          |                                      |                              |
|        | the restore, about 1,024 cycles in   |          |                                      |                              |
|        | all. The RTL starts the second       |          |                                      |                              |
|        | zeroing in the cycle after the first |          |                                      |                              |
|        | ends (543 to 799), restores the      |          |                                      |                              |
|        | patterns once (800 to 1,056), and    |          |                                      |                              |
|        | l2_req_ready is low for 772 cycles,  |          |                                      |                              |
|        | so a test of the order or the length |          |                                      |                              |
|        | fails. The bound of about 1,024      |          |                                      |                              |
|        | cycles holds for a second clear that |          |                                      |                              |
|        | arrives during the restore.          |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-32  | Line A of set S holds sector 0 with  | minor    | The table of section 5.2 has a row   | none yet                     |
|        | a double error and sector 1 valid    |          | for a request that enters its set.   | (``+test=cut_fallback``      |
|        | and clean, and S is not in the map.  |          |                                      | sweeps a WRITE miss on a set |
|        | WRITE {A, S, both} enters S with tag |          |                                      | already in the map)          |
|        | A, both sectors invalid and sector 0 |          |                                      |                              |
|        | poisoned, and completes as a         |          |                                      |                              |
|        | fallback hit. With rst_n 233 cycles  |          |                                      |                              |
|        | after its acceptance, after the key  |          |                                      |                              |
|        | word of the entry and before the     |          |                                      |                              |
|        | final tag word, READ {A, S, both}    |          |                                      |                              |
|        | answers sector 0 POISON and sector 1 |          |                                      |                              |
|        | MISS with tag A. The reset table of  |          |                                      |                              |
|        | section 5.2 gives the map words as   |          |                                      |                              |
|        | before the request for a hit cut     |          |                                      |                              |
|        | before its final tag word, which     |          |                                      |                              |
|        | answers sector 1 HIT, and has no row |          |                                      |                              |
|        | for a request that enters its set.   |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-40  | Section 9.3 takes the reference      | serious  | Open. Section 9.3 and the delay      | none yet (shown in OpenSTA   |
|        | register's early arrival and the     |          | line's target need the corrected     | on a netlist of four clock   |
|        | slice's arc without its derate for   |          | check. The window still cannot be    | buffers, a register and the  |
|        | the ``hbm_cmd_valid`` setup check.   |          | closed by the clock tree alone.      | slice view)                  |
|        | OpenSTA derates the slice's          |          |                                      |                              |
|        | clock-to-output arc (540.3 ps        |          |                                      |                              |
|        | becomes 567.3 ps at 1 fF on the f3   |          |                                      |                              |
|        | slow view) and takes the reference   |          |                                      |                              |
|        | register's late arrival for an       |          |                                      |                              |
|        | output delay. The check is -319.4 +  |          |                                      |                              |
|        | 1.05 D, and the two setup checks add |          |                                      |                              |
|        | up to 2.5 - 0.1 L\ :sub:`p`, not     |          |                                      |                              |
|        | 32.1 - 0.1 S. At L\ :sub:`p` = 350   |          |                                      |                              |
|        | ps the best D is 288.7 ps, not 306   |          |                                      |                              |
|        | ps, and each check is near -16 ps,   |          |                                      |                              |
|        | not -39 or -24 ps. k9's +52.7 ps     |          |                                      |                              |
|        | lies above the -22.0 ps that the     |          |                                      |                              |
|        | plan's expression allows for k9's    |          |                                      |                              |
|        | latencies.                           |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-41  | The skew budget of section 9.2 has   | serious  | Open. The latches' half cycle of     | sign-off clocks check at SS  |
|        | no line for the spread of the slice  |          | shift margin does not need an early  | and FF (k9 spread with the   |
|        | pins after routing (26 ps in k9) or  |          | clock, so they can be clocked at the | slice 121.9 ps at SS, 107.7  |
|        | for the lockup latches, which        |          | link stage's depth, and the budget   | ps at FF)                    |
|        | section 9.5 puts 70 ps before the    |          | needs lines for the pin spread and   |                              |
|        | top's mean. In k9 the latches sit    |          | the latches.                         |                              |
|        | near 656.6 - 70 = 586.6 ps and the   |          |                                      |                              |
|        | latest slice register near 365 +     |          |                                      |                              |
|        | 339.9 = 704.9 ps, 118.3 ps apart     |          |                                      |                              |
|        | (121.9 ps measured). With the        |          |                                      |                              |
|        | slice's own spread cut to 70 ps,     |          |                                      |                              |
|        | where section 9.2 expects margin,    |          |                                      |                              |
|        | the block still spans 365 + 333.3 -  |          |                                      |                              |
|        | 586.6 = 111.7 ps against the         |          |                                      |                              |
|        | specification's 100 ps.              |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-42  | Section 9.4 holds each link stage to | serious  | Open. The link chain's crossings     | flat timing script at FF,    |
|        | the next within 30 ps and counts no  |          | need the hold buffers counted, or    | hold at the link-chain       |
|        | hold buffers. ``u_link_3`` and       |          | the neighbouring link stages a       | crossings (not run on the    |
|        | ``u_link_4`` hang on taps whose      |          | longer common clock path.            | new tree)                    |
|        | paths share only the root buffer, so |          |                                      |                              |
|        | about 412 ps of each clock path at   |          |                                      |                              |
|        | FF (k9 mean 427.4 ps) gets no        |          |                                      |                              |
|        | common-path credit and the 5%        |          |                                      |                              |
|        | derates add about 41 ps. The hold    |          |                                      |                              |
|        | need is 30 + 8 + 41 = 79 ps against  |          |                                      |                              |
|        | the 60 ps crossing path, and 49 ps   |          |                                      |                              |
|        | even at zero skew. ``u_link_1`` to   |          |                                      |                              |
|        | ``u_link_2`` and ``u_link_5`` to     |          |                                      |                              |
|        | ``u_link_6`` share the root and one  |          |                                      |                              |
|        | arm and need about 66 ps. Hold does  |          |                                      |                              |
|        | not depend on the period, so every   |          |                                      |                              |
|        | mode has the fault.                  |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-43  | ``clock_pre.tcl`` gives the trunk    | serious  | Fixed: a rule of 0.032 um wires with | sign-off DRC on the routed   |
|        | nets a width of 0.064 um on M6 and   |          | a free track on each side keeps the  | top (not run since t11)      |
|        | M7. The technology LEF allows only   |          | spacing and routes within the deck.  |                              |
|        | 0.032, 0.16, 0.288, 0.416 and 0.544  |          | Wider wires must use 0.16 um with    |                              |
|        | um there (LEF58_WIDTHTABLE), and the |          | the matching via classes.            |                              |
|        | platform's KLayout deck flags a      |          |                                      |                              |
|        | width that is an even multiple of 32 |          |                                      |                              |
|        | nm (M6.W.3, M7.W.3) and a V5 or V6   |          |                                      |                              |
|        | cut narrower than the wire it lands  |          |                                      |                              |
|        | on (V5.M6.AUX.2, V6.M7.AUX.2). Every |          |                                      |                              |
|        | trunk wire on M6 or M7, about 2.4 mm |          |                                      |                              |
|        | of arms, then carries a DRC class    |          |                                      |                              |
|        | that a stock block does not have.    |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-44  | The trunk's balance holds only at    | minor    | Fixed: ``clock_pre.tcl`` works out   | ``trunk_moved_slice.tcl`` in |
|        | one slice pitch. The wire from the   |          | each tap's arms before it builds     | ``make check-floorplan``:    |
|        | root to every tap is half the span   |          | the trunk (``flow/dcs/trunk.tcl``)   | the routed taps pass, and    |
|        | of the taps at any spacing, but      |          | and stops (FLW-967) when they differ | ``u_slice_7`` moved 50 um    |
|        | ``trunk_arm`` cuts each arm into     |          | in segment count or length.          | east fails                   |
|        | ceil(L/200 - 0.05) segments. With    |          |                                      |                              |
|        | ``u_slice_7`` 50 um east of its      |          |                                      |                              |
|        | place, the root's arms are 426 and   |          |                                      |                              |
|        | 401 um (3 and 2 segments) and the    |          |                                      |                              |
|        | east pairs' arms 225.5 and 200.5 um  |          |                                      |                              |
|        | (2 and 1), so ``u_slice_6`` and      |          |                                      |                              |
|        | ``u_slice_7`` get four trunk buffers |          |                                      |                              |
|        | and the others five, and the script  |          |                                      |                              |
|        | reports nothing. The floorplan       |          |                                      |                              |
|        | places the slices at one pitch, so   |          |                                      |                              |
|        | the current die is not affected.     |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-45  | WRITE A of both sectors of set S     | serious  | Fixed: a WRITE or FILL that owes a   | ``+test=reset_victim``,      |
|        | completes and its DONE reaches L2.   |          | response waits in P_SEND until each  | ``reset_poison`` and         |
|        | L2 then holds l2_rsp_ready low and   |          | of its VICTIMs has been transferred, | ``reset_convert``; every     |
|        | sends WRITE B of both sectors of S.  |          | the engine waits for the transfer of | bench run fails an HBM write |
|        | B's VICTIMs of A's dirty sectors     |          | a VICTIM or POISON before it         | of a request ahead of its    |
|        | wait in R4 and the return buffer     |          | rewrites the key or writes over the  | VICTIM's transfer            |
|        | while the controller takes B's HBM   |          | sector, and it enters a set only     |                              |
|        | writes, and rst_n falls. READ A then |          | once the entry's VICTIMs have been   |                              |
|        | misses with tag B: A's data is       |          | transferred (interface sections 4.3, |                              |
|        | neither in L2 nor in HBM. The        |          | 5.2 and 8.1).                        |                              |
|        | fallback WRITE and the POISON that   |          |                                      |                              |
|        | stands in for a VICTIM lose data the |          |                                      |                              |
|        | same way, as does entering a set     |          |                                      |                              |
|        | after a second read whose VICTIM is  |          |                                      |                              |
|        | still queued.                        |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-46  | Line B of set S holds both sectors   | serious  | Fixed: the other sector is read      | ``+test=poison_owner``       |
|        | dirty and both take double errors.   |          | again on a refused set too and names | (cases with a free slot and  |
|        | READ A enters S under tag A with     |          | the owner. With no owner the set is  | with the map full)           |
|        | both sectors poisoned, so READ B     |          | entered with the line invalid and    |                              |
|        | gets MISS with tag A and L2 fetches  |          | the faulted sectors poisoned and     |                              |
|        | stale data. With the map full, a     |          | dirty, which every READ gets as      |                              |
|        | refused WRITE A answers POISON with  |          | POISON until a WRITE or FILL covers  |                              |
|        | tag 0 where the other sector's first |          | them. A refused set answers from the |                              |
|        | read named line B, and a refused     |          | owner (interface sections 5.1 and    |                              |
|        | READ A answers POISON for a loss     |          | 5.2).                                |                              |
|        | that is B's.                         |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-47  | With every entry free and the        | serious  | Fixed: a third request slot, with    | ``+test=request_rate``: 16   |
|        | controller ready, 16 single-sector   |          | the port open while a slot will be   | transfers and 16 HBM reads   |
|        | READs to distinct sets presented     |          | free after the cycle, and ready      | in 16 cycles                 |
|        | back to back are taken in cycles 0,  |          | still from a flip-flop               |                              |
|        | 1, 3, 4 and so on, 16 transfers in   |          | (microarchitecture section 2.1,      |                              |
|        | 23 cycles, because a slot is checked |          | interface section 4.5).              |                              |
|        | only in the cycle after it arrives   |          |                                      |                              |
|        | and the two-slot queue closes the    |          |                                      |                              |
|        | port every third cycle.              |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+
| DR-48  | A set is entered by a double error,  | minor    | Fixed: a refusal clears the fail     | ``+test=mbist_refused_fail`` |
|        | and MBIST_CTRL is shifted with start |          | flags too (interface section 7.2).   | after power-up and after a   |
|        | set and force clear 400 cycles after |          |                                      | failing run                  |
|        | reset. The run is refused, and       |          |                                      |                              |
|        | MBIST_STAT shows done and refused    |          |                                      |                              |
|        | with fail flags left from power-up,  |          |                                      |                              |
|        | since the fail register has no reset |          |                                      |                              |
|        | and loads only on accept and at the  |          |                                      |                              |
|        | end of a run.                        |          |                                      |                              |
+--------+--------------------------------------+----------+--------------------------------------+------------------------------+


This table is kept with the design. Any later change to the architecture
is reviewed in the same way before it is built, and its findings are
added here. DR-13 to DR-17 were found later in the same way, while the
RTL was being written. Each of their runs was first made on the RTL
before the fix, where it failed as the row states.

DR-18 to DR-21 come from the review of a later change to the RTL: R4
takes the response identifier from registers loaded ahead of the head,
the HBM command leaves from a two-slot queue, and DONE and the map update
after fallback writes wait until the controller has taken the writes.
DR-18 and DR-19 were shown by removing the new wait from the tracker and
running the bench (``signoff run signoff/dcs_slice.toml --only
design,bench``), which still passed 15 of 15 runs. The runs named in
their rows fail on each of those two changes, which are kept as sed
scripts in tests/cases, and pass on the RTL. DR-20 and DR-21 were
found by reading the RTL against the microarchitecture.

The change was also worked for the cases below, and no fault was found
in them. The identifier registers were followed with zero to three and
more queued beats, back-to-back drains, a beat that arrives as the queue
empties or meets an empty queue, side responses between beats, L2
stalls, and a core reset in each of these. The command queue was
followed with ``hbm_cmd_ready`` held low, toggling every cycle and low
across a core reset. Both units were also compared cycle by cycle with
the previous RTL in random simulations that are not kept in the
repository: the return buffer for 4 million cycles, with identifiers
rewritten for entries that owe no response, and the write encoder for
1.8 million cycles, with ``write_held`` checked against the commands not
yet taken. Both matched, with core resets in mid-traffic. A DONE or a map
update waits only for the controller, because the queue drains on
``hbm_cmd_ready`` alone, and a map clear and an MBIST start already wait
for every entry to retire. The response path of section 4.4 of the
interface specification and the rates of its section 4.5 are unchanged,
and the bench on this RTL passes 15 of 15 runs with 976 read beats per
1,000 cycles.

DR-30 to DR-32 come from the review of the change that lets the map
restore wait only for the MBIST engine and holds the fallback engine's
final map words until the controller has taken its writes. Their failing
cases were run on that RTL in simulations outside the bench.

DR-45 to DR-48 come from driving the ports of ``dcs`` and of
``dcs_slice`` with legal inputs after both levels had been laid out,
with tracker depths of 64 and 48. Each test was run on the RTL before
its fix, where it failed as the row states, and passes on the revised
RTL.

DR-40 to DR-44 come from the review of the top's clock trunk and taps
before the tree was routed: the symmetric trunk to one tap a slice, the
delay lines, the lockup latches' own trees, the M6 and M7 routing rule,
the leaf splitting and the budgets of the plan, sections 9.2 to 9.5. The
budgets were recomputed from the figures given there. How OpenSTA times a
port delay against a reference register was shown on a netlist of four
clock buffers, a register and the f3 slow slice view, outside the
repository. The trial databases of k3 to k9 were not read,
only the plan's figures, f6's databases and the tree step of f7.

The cases below were worked without finding a fault. The f3 views'
latencies, mids and spreads, and the ``hbm_cmd_ready`` setup and hold
checks at SS and FF (321.9 - D - 0.05 S, -214.1 + D - 0.05 S and
-137.6 + D - 0.05 S) agree with the views, whose setup time is -41.7
ps and hold times 223.9 and 140.4 ps. The four-buffer case gives 0.0 ps
of common-path credit between the input's reference register and the
slice pin, as section 9.3 says. The trunk's wire from the root to every
tap is half the span of the taps, its 17 buffers (as logged in f7's
tree step) put five in each path, and a slice's pin and its own link stage share
the whole path to the tap. The lockup latches close on the rising edge
ahead of the registers that feed them and pass data on the falling
edge, so shift hold at both ends of every slice segment has half a
cycle at 100 MHz, and the half cycle at 943 ps covers their hold to the
top's scan inputs in func and mbist. The tck tree is built on the net
of the ``tap_tck`` port and only meets clk through the bounded
crossings. The four mode constraints share one clock definition, and
the reference register is chosen again once the tree is built. The
scripts find the slices by master, the taps from the slice clock pins,
the link stages by instance name, the latches by master and the TAP
clock by its port, and they stop unless eight slices are found.
