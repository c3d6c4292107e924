.. ============================================================================
.. design_review.rst -- findings of the plan reviews and their fixes
.. ============================================================================

==========================================
Brive-FAL Fragment Aligner Design Review
==========================================

1. Findings
===========

The plan of Brive-FAL was reviewed before design work, against the
requirements only, by reviewers who had no part in it. They worked concrete
cases through the plan and reported the faults they could show, each with its
failing case. Findings R1 to R10 came from that review and were fixed in the
plan. A second reading of the plan found cases S1 to S4, which the
Brive-FAL Fragment Aligner Specification and the Brive-FAL Fragment Aligner
Interface now settle. The table cites them as Specification and Interface.

Finding F1 came from sizing the floorplan after the first synthesis and
changes the macro arrangement of the plan. Findings B1 to B3 were made while
the units were built and tested, and each was fixed in the design and in the
specification. No requirement was eased.

The testbench runs (bench runs) are described in Specification, section 14.2.
Run 18, the clean rebuild of release 1.1, is the latest whole sign-off run,
as run 16 was for release 1.0. In both every bench run passed on the RTL and
on the synthesized and final netlists, and the project's own checks of make
signoff passed on the final netlist and database. The findings are listed
below with their severity, the fix and the test or run that covers each.

+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| ID    | Failing case                             | Severity  | Fix, or reason for none                  | Covered by                   |
+=======+==========================================+===========+==========================================+==============================+
| R1    | A fragment that starts from idle loses   | serious   | The port registers (16 sample and 2 flag | Bench runs split (every      |
|       | its first sample pair. With the reader's |           | bits per reader) are on the ungated      | continuation starts from     |
|       | root gate shut, the flag register        |           | clock with a matching delay stage. The   | idle) and workload,          |
|       | catches the start but the gated sample   |           | root gate opens from the registered      | bit-exact, run 16.           |
|       | register gets no edge, so it first holds |           | start flag (Specification, section       |                              |
|       | the second pair. Every split sector      |           | 11.2).                                   |                              |
|       | joins two samples short.                 |           |                                          |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| R2    | Gated units never see a reset. A core    | serious   | The enable of every root gate is the OR  | checks/reset_x.py,           |
|       | reset while idle or straight after a     |           | of the core reset registered on the      | four-state reset while idle  |
|       | scan shift finds the root gates shut, so |           | ungated clock and the busy term, and the | and after a shift sequence,  |
|       | the stitchers, fills and NCO keep        |           | gated units reset from that register, so | an own check of make         |
|       | unknown control state, which the next    |           | every gate is open at the edges of a     | signoff, run 16. Bench run   |
|       | fragment uses.                           |           | reset (Specification, section 11.2).     | reset_core, run 16.          |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| R3    | A one-cycle core reset can pass unseen   | serious   | A core reset starts the restart          | Bench runs reset_core        |
|       | by the fabric side, which then waits for |           | handshake, and the fabric ends a pending | (one-cycle core reset during |
|       | an acknowledge forever with              |           | transfer with ERROR. Transfers during    | an AHB seed write and a      |
|       | ahb_hreadyout low. A seed write executed |           | the core reset and its restart end with  | register read) and           |
|       | just before the reset is kept while the  |           | ERROR and no effect. The interface gives | first_cycle, run 16.         |
|       | fabric answers ERROR.                    |           | the outcome of a transfer in flight      |                              |
|       |                                          |           | across the reset, and a master treats    |                              |
|       |                                          |           | one that ends with ERROR as having an    |                              |
|       |                                          |           | undefined effect (Interface, sections    |                              |
|       |                                          |           | 6.2, 10.4 and 10.5).                     |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| R4    | A short fabric reset clears the fabric's | serious   | A restart handshake follows either       | Bench run reset_fabric       |
|       | acknowledge synchronizer while the core  |           | reset. The fabric raises a request only  | (one-cycle fabric reset in   |
|       | still holds the acknowledge high. The    |           | after the restart and after seeing the   | mid-read, reads in the first |
|       | next read ends with the previous read's  |           | acknowledge low (Interface, section      | cycles after, data checked), |
|       | data, and every later read stays one     |           | 10.4).                                   | run 16.                      |
|       | behind.                                  |           |                                          |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| R5    | With a deeper reset tree the logic       | serious   | Each unit registers its domain's reset   | Bench run first_cycle (an    |
|       | leaves reset one edge after the port     |           | once from the port. Port registers have  | AHB access, a descriptor and |
|       | while ahb_hreadyout is already high. An  |           | no reset. desc_ready is low in reset and | a fragment start in the      |
|       | AHB transfer, a descriptor or a fragment |           | high from the first cycle after          | first cycle after each       |
|       | start in the first cycle after reset is  |           | (Specification, section 10, and          | reset), run 16.              |
|       | accepted and lost.                       |           | Interface, section 10).                  |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| R6    | The platform's SRAM models are unusable. | moderate  | The project's behavioural models write   | Every bench run, on the RTL  |
|       | The fakeram_256x64 model ORs each write  |           | plainly and hold read data until the     | and both netlists with the   |
|       | into the old word, so reads after a      |           | next read (Interface, section 9.3).      | project's models, run 16.    |
|       | buffer wrap return mixed data. The       |           |                                          | The buffer wraps in bench    |
|       | fakeram7_128x64 model is empty.          |           |                                          | run workload.                |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| R7    | A 15 um macro channel leaves 11 um       | moderate  | Channels are at least 18 um, pairs stand | make check, the floorplan    |
|       | between the halos, less than the 14 um   |           | back to back, and slivers are blocked    | check (halos, channels,      |
|       | that tapped rows need, and the gaps      |           | and subtracted when the core is sized    | utilization), in CI, failure |
|       | between pairs are unusable. The real     |           | (Specification, section 12).             | trials in run 04. Sign-off   |
|       | utilization would be about 51%.          |           |                                          | placement check (taps), run  |
|       |                                          |           |                                          | 16.                          |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| R8    | Hold fails at FF by about 19 ps on all   | moderate  | Delay cells are budgeted at the SRAM     | Sign-off slack check, hold   |
|       | 442 SRAM inputs, because the typical-    |           | inputs, with room kept in the macro      | at FF in both modes, run 16. |
|       | only views give a 50 ps hold that takes  |           | channels (Specification, section 12.2).  |                              |
|       | the 10% derate.                          |           |                                          |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| R9    | The ungated port registers sit one or    | moderate  | Port registers are held within 30 ps of  | checks/measure.py (port      |
|       | two gate delays ahead of the gated mean  |           | the mean arrival at SS and FF, and the   | registers at SS and FF), an  |
|       | arrival and can fall outside the sign-   |           | ungated branches are padded              | own check of make signoff,   |
|       | off window.                              |           | (Specification, section 11.3).           | and sign-off port skew, run  |
|       |                                          |           |                                          | 16.                          |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| R10   | Only about 91% of the flops are gated,   | moderate  | These registers are gated by their load  | checks/measure.py (gated     |
|       | because the descriptor queue, the        |           | enables, which leaves about 100 flops    | flops of the final database) |
|       | staging register and the AHB holding     |           | ungated (Specification, section 11.2).   | and checks/power.py (bench   |
|       | registers were left on free clocks.      |           |                                          | runs idle and workload), own |
|       |                                          |           |                                          | checks of make signoff, run  |
|       |                                          |           |                                          | 16.                          |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| S1    | After a one-cycle reset of either domain | serious   | Fixed in the specification by a restart  | Bench run reset_fabric, run  |
|       | an old acknowledge can end a new         |           | handshake after either reset. Both sides | 16.                          |
|       | transfer. A fabric reset during read A   |           | abandon the old transfer, bring request  |                              |
|       | drops the request while the core is      |           | and acknowledge low and confirm it, and  |                              |
|       | still reading, and read B, raised once   |           | no request is raised or executed before  |                              |
|       | the fabric has seen the acknowledge low, |           | the handshake ends (Interface, section   |                              |
|       | ends with A's data. A core reset just    |           | 10.4).                                   |                              |
|       | before the fabric withdraws a finished   |           |                                          |                              |
|       | request can end the next transfer with a |           |                                          |                              |
|       | late ERROR while that transfer still     |           |                                          |                              |
|       | executes.                                |           |                                          |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| S2    | The last steps of a fragment need taps   | serious   | Fixed in the specification by the end-   | The padding rule is checked  |
|       | beyond its end, and further beyond on    |           | of-fragment padding rule. Taps outside   | bit-exact at every fragment  |
|       | reader 1 with a skew. If the issue       |           | the fragment read 0 on both readers, and | end in every bench run, at   |
|       | waited for them, the last outputs,       |           | padding past the end counts as known     | the skew extremes in bench   |
|       | aln_last and the save would wait for the |           | once the fragment is closed, so no step  | run skew_ends, run 16.       |
|       | next fragment and use its samples, and   |           | waits for a later fragment               |                              |
|       | the root gates would stay open through a |           | (Specification, section 6.5).            |                              |
|       | seek.                                    |           |                                          |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| S3    | A core reset that clears an accepted     | serious   | Fixed in the specification. A descriptor | Bench runs backpressure and  |
|       | descriptor before its fragment starts,   |           | binds at its fragment's start and every  | reset_core, run 16.          |
|       | or a start seen on one reader only,      |           | start empties the slot. A fragment       |                              |
|       | could pair every later fragment with the |           | without a descriptor, or with a start on |                              |
|       | wrong descriptor or the wrong partner    |           | one reader only, is dropped on both      |                              |
|       | reader, with no error reported.          |           | readers with STATUS.no_desc or           |                              |
|       |                                          |           | STATUS.pairing. After a core reset the   |                              |
|       |                                          |           | formatter presents again the descriptor  |                              |
|       |                                          |           | of every fragment that has not started   |                              |
|       |                                          |           | (Interface, sections 3.2 and 4.3).       |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| S4    | Two AHB reads of a 64-bit state entry    | moderate  | Fixed in the specification. A low word   | Bench run ahb, run 16.       |
|       | can straddle a save by the sequencer and |           | read captures the high half of the same  |                              |
|       | return halves of two different states,   |           | entry in a read holding register, and    |                              |
|       | which software could write back.         |           | the next high word read returns it       |                              |
|       |                                          |           | (Interface, section 8.2).                |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| F1    | The first synthesis gives about 6,000    | serious   | Reader 0's pair stands in the north-west | make check (macro places,    |
|       | um2 of cells at DEPTH 96, so the 46%     |           | corner with reader 1's pair back to back | channels, utilization) in    |
|       | outline is about 157 um wide. The plan's |           | beside it, and the state and seed        | CI, failure trials in run    |
|       | single row of six macros needs 166.3 um  |           | memories are stacked in one column in    | 04. Sign-off placement and   |
|       | with its outer halos and does not fit,   |           | the north-east corner, facing west into  | macro checks, run 16.        |
|       | and a core widened to hold it starts     |           | a channel of 18 um or more. This needs   |                              |
|       | near 40% utilization.                    |           | 141.6 um (Specification, section 12).    |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| B1    | Near the positive skew limit a look-     | serious   | Each fill takes its look-ahead limit     | Bench run skew_ends, with F  |
|       | ahead limit taken from reader 0's base   |           | from the base of its own reader in stage | held at its upper limit, run |
|       | stops reader 1's fill short of its next  |           | A (Specification, section 6.4).          | 16.                          |
|       | step. At DEPTH 64, with the fine skew at |           |                                          |                              |
|       | G - 3 and a base of -1, the next step    |           |                                          |                              |
|       | needs coordinate 35 while the fill stops |           |                                          |                              |
|       | at 33, and the pipeline stalls for good. |           |                                          |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| B2    | A core reset after the fabric has        | serious   | The core holds a second level, awaiting, | Bench runs reset_core,       |
|       | dropped rst_req in a restart leaves the  |           | from its reset until it sees rst_req,    | reset_fabric and             |
|       | fabric waiting for in_restart low, while |           | and the fabric raises rst_req again when | first_cycle, run 16.         |
|       | the core holds it high and waits for a   |           | it sees awaiting. A settle time after    |                              |
|       | new rst_req pulse. Every later AHB       |           | raising rst_req keeps levels of an       |                              |
|       | transfer waits forever. Both resets at   |           | earlier restart from ending the new one  |                              |
|       | power-on, with core_rst_n released after |           | (Interface, section 10.4).               |                              |
|       | the fabric has dropped rst_req, show it. |           |                                          |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| B3    | At the start of every fragment the first | moderate  | A valid bit travels with each step, and  | The testbench's check that   |
|       | advances move a sample computed from the |           | the aligned sample registers load only   | the aligned outputs hold     |
|       | previous fragment's addresses over the   |           | at an advance with a valid step in stage | while aln_valid is low, in   |
|       | refilled window into stage I3, so        |           | I2 (Specification, section 3.1).         | every bench run, run 16.     |
|       | aln_sample changes while aln_valid is    |           |                                          |                              |
|       | low.                                     |           |                                          |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+


2. Checks Added after Run 15
============================

Two checks were added for the review of runs 01 to 15 and cover the items
below by name. Both pass in runs 16 and 18.

+-------------------------------------------+----------+------------------------------------+
| Item                                      | Findings | Covered by                         |
+===========================================+==========+====================================+
| Fragments after each core reset (while    | R2       | checks/reset_fragment.py, four     |
| idle, in mid-fragment and straight after  |          | states on the final netlist, an    |
| a shift sequence) in four states, every   |          | own check of make signoff, run 16. |
| aligned output known and equal to the     |          |                                    |
| model's.                                  |          |                                    |
+-------------------------------------------+----------+------------------------------------+
| Root clock gate rule. Each enable is      | R1, R2   | checks/root_gates.py, every bench  |
| asserted while the registered core reset  |          | run on the RTL with the enables    |
| or its busy term is present and for three |          | tapped at the gate cells, and four |
| cycles after, and deasserted otherwise    |          | mutations that it must catch, in   |
| (Specification, section 11.2).            |          | make ci and make signoff, run 16.  |
+-------------------------------------------+----------+------------------------------------+


3. Review of the SRAM Clock Gates
=================================

The SRAM clock gates of release 1.1 change the clocking of the architecture,
so they were reviewed by concrete cases, by a reviewer who had no part in the
change, against the RTL and Specification, section 11.2. The reviewer traced
each case through the RTL and simulated it with the sign-off testbench and a
bound monitor (11 bench runs, 67,736 cycles) and with directed benches. No
fault was shown. The cases are listed below with their outcome and the check
that now covers each.

+-------+------------------------------------------+------------------------------------------+------------------------------+
| ID    | Case                                     | Outcome                                  | Covered by                   |
+=======+==========================================+==========================================+==============================+
| G1    | An access in the last cycle of a core    | A request in a cycle in reset is dropped | checks/sram_cases.py, case   |
|       | reset and in the first cycle after it,   | and gets no macro edge, one in the first | reset (resets of one to      |
|       | for a buffer bank and for the state and  | cycle after reset completes, as          | three cycles, both           |
|       | seed memories.                           | Interface, sections 9.2 and 10.1, say.   | wrappers). Bench runs        |
|       |                                          | In the design no requester presents one  | reset_core and reset_fabric  |
|       |                                          | in that first cycle.                     | with the SRAM gate check.    |
+-------+------------------------------------------+------------------------------------------+------------------------------+
| G2    | The save of one fragment's loop state    | The save and the restore are two cycles  | checks/sram_cases.py, cases  |
|       | meets the restore of the next, with an   | apart. Forced accesses in three          | adjacent, save_read and      |
|       | AHB access to the same slot in the save  | adjacent cycles each get one edge, and   | save_write.                  |
|       | cycle.                                   | the restore returns the saved or the     |                              |
|       |                                          | AHB-written entry (Interface, 8.3).      |                              |
+-------+------------------------------------------+------------------------------------------+------------------------------+
| G3    | An AHB access to the seed or state       | The sequencer wins and the AHB access is | checks/sram_cases.py, case   |
|       | memory during a fragment.                | granted in the next free cycle, each     | seed_fetch. Bench run ahb    |
|       |                                          | access with its own edge.                | with the SRAM gate check     |
|       |                                          |                                          | (90 state and seed           |
|       |                                          |                                          | accesses).                   |
+-------+------------------------------------------+------------------------------------------+------------------------------+
| G4    | Scan shift and the return to functional  | With scan_en high every gate passes      | checks/sram_cases.py, case   |
|       | mode.                                    | every edge, as the macros saw in release | scan, and its mutation with  |
|       |                                          | 1.0, and after scan_en falls each gate   | SE tied low.                 |
|       |                                          | follows ce_q again. Memory contents      |                              |
|       |                                          | after a shift are undefined in both      |                              |
|       |                                          | releases.                                |                              |
+-------+------------------------------------------+------------------------------------------+------------------------------+
| G5    | A bank request in the last busy cycle of | The linger keeps the reader's root gate  | checks/root_gates.py, SRAM   |
|       | its reader, whose macro edge and capture | open for the macro edge and the capture  | gate rule in every bench run |
|       | edge follow after the busy term ends.    | edge, so no access loses its edge.       | (a lost edge fails it).      |
+-------+------------------------------------------+------------------------------------------+------------------------------+

The review left three observations that are not faults. The cell table of
Specification, section 2.1, still listed three fal_clock_gate copies, which
is corrected. At power-on the first two edges of reset see an unknown ce_q, so
a random write into the seed or state memory is possible, as in release 1.0,
and those contents are undefined until software writes them. The sign-off
testbench makes no state or seed accesses in adjacent cycles, which is why
checks/sram_cases.py forces them.


4. Findings of the Review of Release 1.0
========================================

The review of release 1.0 (run 16) reported four findings, listed below with
their fix and the run or check that covers each. Run 18 is the release 1.1
run.

+-------+------------------------------------------+------------------------------------------+------------------------------+
| ID    | Finding                                  | Fix                                      | Covered by                   |
+=======+==========================================+==========================================+==============================+
| V1    | The routed repair read +9.1 ps of hold   | The SDC picks its reference register     | runs/17, section 4: the      |
|       | on its last extraction where sign-off    | when it is read, and the repair read it  | release 1.0 rebuild's        |
|       | read +3.2 ps on the same database        | before the SPEF. load_routed_stage now   | repaired database read +2.8  |
|       | (``desc_data[25]`` to                    | reads the parasitics first, in every     | ps by the new order against  |
|       | ``u_seq.slot_q[25]_reg``).               | session of the repair stage.             | sign-off's +3.157. Run 18:   |
|       |                                          |                                          | +10.109 ps against sign-     |
|       |                                          |                                          | off's +10.109 ps on the same |
|       |                                          |                                          | path (runs/18, section 5).   |
+-------+------------------------------------------+------------------------------------------+------------------------------+
| V2    | The timing models describe the           | SS and FF models of the shift mode, with | make integration on run 18's |
|       | functional mode only, so the integrator  | the clock gates passing the clock as at  | views: scan links of chains  |
|       | cannot time the scan stitching between   | sign-off, and an integration trial that  | 0 and 8 between two blocks   |
|       | blocks, and plain OpenSTA leaves 9,395   | times a scan link from one block's       | at SS and FF, 0              |
|       | endpoints unconstrained in shift.        | scan_out to the next block's scan_in at  | unconstrained endpoints, and |
|       |                                          | 100 MHz (Integration Notes, section 7).  | a run without the scan arcs  |
|       |                                          |                                          | that must fail.              |
+-------+------------------------------------------+------------------------------------------+------------------------------+
| V3    | The datasheet's scan section quoted run  | The datasheet of release 1.1 takes every | Integration Notes, release   |
|       | 15 in a release whose figures are run    | figure from run 18 and its views, the    | 1.1, every section.          |
|       | 16's.                                    | model arcs and the shift reading with    |                              |
|       |                                          | scan_en on the port from make datasheet. |                              |
+-------+------------------------------------------+------------------------------------------+------------------------------+
| V4    | Core skew grew from 58.0 ps after the    | The registers straight below a root gate | runs/17, section 3 (trial    |
|       | tree to 70.9 ps on the extracted layout. | were the earliest and came out earlier   | 17C: 39.8 ps on global-route |
|       |                                          | still on the wiring. The tree stage now  | parasitics against 65.1      |
|       |                                          | balances the leaves on global-route      | before the leaf round). Run  |
|       |                                          | parasitics.                              | 18: 64.6 / 46.1 / 52.5 ps at |
|       |                                          |                                          | SS / FF / TT extracted,      |
|       |                                          |                                          | within 80 ps; the growth     |
|       |                                          |                                          | from the tree is not removed |
|       |                                          |                                          | (runs/18, section 6).        |
+-------+------------------------------------------+------------------------------------------+------------------------------+

The change of release 1.2 was reviewed by a reviewer who had no part in it,
who worked concrete cases through the specification and the patched RTL. The
RTL change was found safe in every case, and the findings below concern the
documents and the bench.

+-------+------------------------------------------+------------------------------------------+------------------------------+
| ID    | Finding                                  | Fix                                      | Covered by                   |
+=======+==========================================+==========================================+==============================+
| W1    | Interface, section 7.8 said that a write | The row now says refused, and            | Bench run busy_writes on the |
|       | in the idle cycle between two queued     | Specification, section 11.2 tells the    | split case, which queues     |
|       | fragments is applied. STATUS.busy stays  | gate term apart from STATUS.busy. The    | fragments in pairs.          |
|       | high there, since the second fragment is | RTL was right and is unchanged.          |                              |
|       | still queued, so the RTL refuses it. The |                                          |                              |
|       | idle cycle belongs to the busy term of   |                                          |                              |
|       | the root gates.                          |                                          |                              |
+-------+------------------------------------------+------------------------------------------+------------------------------+
| W2    | The bench part of the change was         | eco/tb.patch: the masks and STATUS bit 4 | The patched bench passes on  |
|       | missing. The release 1.1 bench reads     | in the eleven runs, and the run          | the patched RTL, and its     |
|       | IRQ_ENABLE back as 0xF and has no run    | busy_writes.                             | runs busy_writes and ahb     |
|       | busy_writes.                             |                                          | fail on release 1.1's RTL.   |
+-------+------------------------------------------+------------------------------------------+------------------------------+
| W3    | Interface, section 7.8 said that a write | The row gives both outcomes.             | Bench run busy_writes, which |
|       | in a fragment's start cycles is applied. |                                          | judges each write by its     |
|       | With an earlier fragment queued or       |                                          | window against busy.         |
|       | aligned, busy is already high and the    |                                          |                              |
|       | write is refused.                        |                                          |                              |
+-------+------------------------------------------+------------------------------------------+------------------------------+
| W4    | The rule and the behaviour of release    | The rule stands in Interface, section    | Reading of the documents.    |
|       | 1.1 were stated in six places.           | 7.8 and the fields in 7.2 and 7.3.       |                              |
|       |                                          | Release 1.1's behaviour is given once,   |                              |
|       |                                          | in 7.8.                                  |                              |
+-------+------------------------------------------+------------------------------------------+------------------------------+
| W5    | A write in the exact cycle where busy    | The cycle-exact rule is checked on       | refused_writes fails on the  |
|       | rises or falls cannot be placed from the | fal_regs alone                           | busy-late mutant and on      |
|       | ports, since the wait of the crossing is | (checks/refused_writes.py). The bench    | release 1.1's RTL. Listed as |
|       | not fixed. A mutant that samples busy    | keeps its bounded check from the ports.  | a weakness of the bench.     |
|       | one cycle late passes the bench.         |                                          |                              |
+-------+------------------------------------------+------------------------------------------+------------------------------+

5. Review of the NCO Step Count
===============================

The step count that follows the NCO, the start offset of the running start
(Specification, sections 5.1 and 5.3) and the move of ``aln_valid`` and the
advance flag to the free-running clock were reviewed by a reviewer who had no
part in them. The reviewer worked concrete cases through the RTL, the model
and the bench, among them FR and KP at their limits, fragments without steps,
coarse skew at its limits with a carried offset, core resets in the drain, a
scan shift, the root gate rule and a split sector cut by max_pairs, and
reported the findings below. The RTL matched the model in every case.

+-------+------------------------------------------+------------------------------------------+------------------------------+
| ID    | Finding                                  | Fix, or reason for none                  | Covered by                   |
+=======+==========================================+==========================================+==============================+
| N1    | The first version of the position test   | The address generator keeps the distance | Bench run workload, 2.0      |
|       | was conservative by four samples after   | from the end to floor(P) in a register   | samples per cycle and        |
|       | an advance, so each fragment end cost    | and forms the test for every carry of    | reader. Every bench run bit- |
|       | three stall cycles with the readers'     | the NCO sum ahead, so the test is exact  | exact with the model.        |
|       | windows full, and the workload run gave  | in every cycle. The end decision makes   |                              |
|       | 1.997 aligned samples per cycle and      | the first drain advance and marks the    |                              |
|       | reader against 2.0.                      | last step, so the drain follows it       |                              |
|       |                                          | without a gap (Specification, section    |                              |
|       |                                          | 3.5).                                    |                              |
+-------+------------------------------------------+------------------------------------------+------------------------------+
| N2    | With KP = 0 and FR at -8,192 or +8,191   | None in the design. The running start    | Model self-test              |
|       | the nine drain corrections move P by up  | continues from the position that the     | test_offset_range. The       |
|       | to nine samples. A running start then    | loop reached after its last correction,  | reviewer's runs at both      |
|       | gives N = -9 or +12, so the next part    | which the nine corrections of the drain  | limits, RTL equal to the     |
|       | starts nine samples behind the last step | move as they would move the next steps.  | model, are not kept in the   |
|       | (its first steps read padding) or eleven | With the loop in lock they are small,    | tree.                        |
|       | samples past it.                         | and the bench cases carry 0 to 2.        |                              |
|       |                                          | Specification, section 5.3 states the    |                              |
|       |                                          | range, and the README lists it as a      |                              |
|       |                                          | weakness.                                |                              |
+-------+------------------------------------------+------------------------------------------+------------------------------+
| N3    | The case nco_ends queued a fragment      | The case leaves room between its         | Bench run seeds with         |
|       | behind four others, so the RTL dropped   | fragments.                               | nco_ends.                    |
|       | it as an overrun and the bench waited    |                                          |                              |
|       | for it until its watchdog ended the run. |                                          |                              |
+-------+------------------------------------------+------------------------------------------+------------------------------+
| N4    | The bench still gave its own fragments   | The bench takes every step count from    | Bench runs busy_writes, ahb  |
|       | one step per pair, counted a fragment    | the model, counts a fragment without     | and seeds with nco_ends.     |
|       | without steps as dropped, and took such  | steps as aligned (Interface, section     | Each of these checks failed  |
|       | a fragment for idle in its model of the  | 7.7), or in either field of COUNT where  | once on a mutated copy       |
|       | root gates.                              | it may be cut, and as busy in its gate   | (runs/21, section 2), and    |
|       |                                          | model. Case nco_ends holds a fragment    | the gate mutation is kept in |
|       |                                          | without steps between idle periods.      | tests/cases/root_gates.      |
+-------+------------------------------------------+------------------------------------------+------------------------------+
| N5    | The documents kept the old rule in       | Specification, sections 3.5, 5.1 to 5.4, | Reading of the documents.    |
|       | places (n = L/2, the issue rule,         | 6.3, 6.5, 6.6, 8.4 and 11.2 and          |                              |
|       | coordinate m holding sample m, the       | Interface, sections 3.3 and 5 state the  |                              |
|       | running start keeping only the           | new rule. A restore starts within the    |                              |
|       | fraction), said that a cut fragment      | fragment's first sample, because N is    |                              |
|       | gives its aln_last, left the two flops   | not saved.                               |                              |
|       | on the free-running clock out of the     |                                          |                              |
|       | list of ungated flops, and did not say   |                                          |                              |
|       | where a restore after a carried offset   |                                          |                              |
|       | starts.                                  |                                          |                              |
+-------+------------------------------------------+------------------------------------------+------------------------------+
