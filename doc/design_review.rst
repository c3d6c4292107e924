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

The testbench runs are described in Specification, section 14.2. The findings
are listed below with their severity, the fix and the test or run that covers
each.

+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| ID    | Failing case                             | Severity  | Fix, or reason for none                  | Covered by                   |
+=======+==========================================+===========+==========================================+==============================+
| R1    | A fragment that starts from idle loses   | serious   | The port registers (16 sample and 2 flag | Run split, whose             |
|       | its first sample pair. With the reader's |           | bits per reader) are on the ungated      | continuations start from     |
|       | root gate shut, the flag register        |           | clock with a matching delay stage. The   | idle after their gaps, and   |
|       | catches the start but the gated sample   |           | root gate opens from the registered      | every fragment after an idle |
|       | register gets no edge, so it first holds |           | start flag (Specification, section       | gap in run workload, all     |
|       | the second pair. Every split sector      |           | 11.2).                                   | compared bit-exact.          |
|       | joins two samples short.                 |           |                                          |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| R2    | Gated units never see a reset. A core    | serious   | The enable of every root gate is the OR  | Four-state reset simulation  |
|       | reset while idle or straight after a     |           | of the core reset registered on the      | in Icarus, own script        |
|       | scan shift finds the root gates shut, so |           | ungated clock and the busy term, and the | (planned), with a reset      |
|       | the stitchers, fills and NCO keep        |           | gated units reset from that register, so | while idle and after a shift |
|       | unknown control state, which the next    |           | every gate is open at the edges of a     | sequence. Run reset_core.    |
|       | fragment uses.                           |           | reset (Specification, section 11.2).     |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| R3    | A one-cycle core reset can pass unseen   | serious   | A core reset starts the restart          | Run reset_core (one-cycle    |
|       | by the fabric side, which then waits for |           | handshake, and the fabric ends a pending | core reset during an AHB     |
|       | an acknowledge forever with              |           | transfer with ERROR. Transfers during    | seed write and a register    |
|       | ahb_hreadyout low. A seed write executed |           | the core reset and its restart end with  | read), then run first_cycle. |
|       | just before the reset is kept while the  |           | ERROR and no effect. The interface gives |                              |
|       | fabric answers ERROR.                    |           | the outcome of a transfer in flight      |                              |
|       |                                          |           | across the reset, and a master treats    |                              |
|       |                                          |           | one that ends with ERROR as having an    |                              |
|       |                                          |           | undefined effect (Interface, sections    |                              |
|       |                                          |           | 6.2, 10.4 and 10.5).                     |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| R4    | A short fabric reset clears the fabric's | serious   | A restart handshake follows either       | Run reset_fabric (one-cycle  |
|       | acknowledge synchronizer while the core  |           | reset. The fabric raises a request only  | fabric reset in mid-read,    |
|       | still holds the acknowledge high. The    |           | after the restart and after seeing the   | reads in the first cycles    |
|       | next read ends with the previous read's  |           | acknowledge low (Interface, section      | after, data checked).        |
|       | data, and every later read stays one     |           | 10.4).                                   |                              |
|       | behind.                                  |           |                                          |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| R5    | With a deeper reset tree the logic       | serious   | Each unit registers its domain's reset   | Run first_cycle (an AHB      |
|       | leaves reset one edge after the port     |           | once from the port. Port registers have  | access, a descriptor and a   |
|       | while ahb_hreadyout is already high. An  |           | no reset. desc_ready is low in reset and | fragment start in the first  |
|       | AHB transfer, a descriptor or a fragment |           | high from the first cycle after          | cycle after each reset).     |
|       | start in the first cycle after reset is  |           | (Specification, section 10, and          |                              |
|       | accepted and lost.                       |           | Interface, section 10).                  |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| R6    | The platform's SRAM models are unusable. | moderate  | The project's behavioural models write   | Every run on RTL and         |
|       | The fakeram_256x64 model ORs each write  |           | plainly and hold read data until the     | netlists. The buffer wraps   |
|       | into the old word, so reads after a      |           | next read (Interface, section 9.3).      | in run workload.             |
|       | buffer wrap return mixed data. The       |           |                                          |                              |
|       | fakeram7_128x64 model is empty.          |           |                                          |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| R7    | A 15 um macro channel leaves 11 um       | moderate  | Channels are at least 18 um, pairs stand | Floorplan check in CI (keep- |
|       | between the halos, less than the 14 um   |           | back to back, and slivers are blocked    | outs, utilization). Sign-off |
|       | that tapped rows need, and the gaps      |           | and subtracted when the core is sized    | placement (taps).            |
|       | between pairs are unusable. The real     |           | (Specification, section 12).             |                              |
|       | utilization would be about 51%.          |           |                                          |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| R8    | Hold fails at FF by about 19 ps on all   | moderate  | Delay cells are budgeted at the SRAM     | Sign-off timing, hold at FF. |
|       | 442 SRAM inputs, because the typical-    |           | inputs, with room kept in the macro      |                              |
|       | only views give a 50 ps hold that takes  |           | channels (Specification, section 12.2).  |                              |
|       | the 10% derate.                          |           |                                          |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| R9    | The ungated port registers sit one or    | moderate  | Port registers are held within 30 ps of  | Own clock-tree script. Sign- |
|       | two gate delays ahead of the gated mean  |           | the mean arrival at SS and FF, and the   | off port skew.               |
|       | arrival and can fall outside the sign-   |           | ungated branches are padded              |                              |
|       | off window.                              |           | (Specification, section 11.3).           |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| R10   | Only about 91% of the flops are gated,   | moderate  | These registers are gated by their load  | Own gated-flop script on the |
|       | because the descriptor queue, the        |           | enables, which leaves about 100 flops    | final netlist, from runs     |
|       | staging register and the AHB holding     |           | ungated (Specification, section 11.2).   | idle and workload.           |
|       | registers were left on free clocks.      |           |                                          |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| S1    | After a one-cycle reset of either domain | serious   | Fixed in the specification by a restart  | Run reset_fabric.            |
|       | an old acknowledge can end a new         |           | handshake after either reset. Both sides |                              |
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
|       | beyond its end, and further beyond on    |           | of-fragment padding rule. A fragment     | bit-exact at every fragment  |
|       | reader 1 with a skew. If the issue       |           | gives exactly L/2 steps, taps outside    | end in every run, at the     |
|       | waited for them, the last outputs,       |           | the fragment read 0 on both readers, and | skew extremes in run         |
|       | aln_last and the save would wait for the |           | padding past the end counts as known     | skew_ends.                   |
|       | next fragment and use its samples, and   |           | once the fragment is closed, so no step  |                              |
|       | the root gates would stay open through a |           | waits for a later fragment               |                              |
|       | seek.                                    |           | (Specification, sections 5.1 and 6.5).   |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| S3    | A core reset that clears an accepted     | serious   | Fixed in the specification. A descriptor | Runs backpressure and        |
|       | descriptor before its fragment starts,   |           | binds at its fragment's start and every  | reset_core.                  |
|       | or a start seen on one reader only,      |           | start empties the slot. A fragment       |                              |
|       | could pair every later fragment with the |           | without a descriptor, or with a start on |                              |
|       | wrong descriptor or the wrong partner    |           | one reader only, is dropped on both      |                              |
|       | reader, with no error reported.          |           | readers with STATUS.no_desc or           |                              |
|       |                                          |           | STATUS.pairing. After a core reset the   |                              |
|       |                                          |           | formatter presents again the descriptor  |                              |
|       |                                          |           | of every fragment that has not started   |                              |
|       |                                          |           | (Interface, sections 3.2 and 4.3).       |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| S4    | Two AHB reads of a 64-bit state entry    | moderate  | Fixed in the specification. A low word   | Run ahb.                     |
|       | can straddle a save by the sequencer and |           | read captures the high half of the same  |                              |
|       | return halves of two different states,   |           | entry in a read holding register, and    |                              |
|       | which software could write back.         |           | the next high word read returns it       |                              |
|       |                                          |           | (Interface, section 8.2).                |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| F1    | The first synthesis gives about 6,000    | serious   | Reader 0's pair stands in the north-west | Floorplan check in CI (keep- |
|       | um2 of cells at DEPTH 96, so the 46%     |           | corner with reader 1's pair back to back | outs, utilization). Sign-off |
|       | outline is about 157 um wide. The plan's |           | beside it, and the state and seed        | placement.                   |
|       | single row of six macros needs 166.3 um  |           | memories are stacked in one column in    |                              |
|       | with its outer halos and does not fit,   |           | the north-east corner, facing west into  |                              |
|       | and a core widened to hold it starts     |           | a channel of 18 um or more. This needs   |                              |
|       | near 40% utilization.                    |           | 141.6 um (Specification, section 12).    |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| B1    | Near the positive skew limit a look-     | serious   | Each fill takes its look-ahead limit     | Run skew_ends, with F held   |
|       | ahead limit taken from reader 0's base   |           | from the base of its own reader in stage | at its upper limit.          |
|       | stops reader 1's fill short of its next  |           | A (Specification, section 6.4).          |                              |
|       | step. At DEPTH 64, with the fine skew at |           |                                          |                              |
|       | G - 3 and a base of -1, the next step    |           |                                          |                              |
|       | needs coordinate 35 while the fill stops |           |                                          |                              |
|       | at 33, and the pipeline stalls for good. |           |                                          |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| B2    | A core reset after the fabric has        | serious   | The core holds a second level, awaiting, | Runs reset_core,             |
|       | dropped rst_req in a restart leaves the  |           | from its reset until it sees rst_req,    | reset_fabric and             |
|       | fabric waiting for in_restart low, while |           | and the fabric raises rst_req again when | first_cycle.                 |
|       | the core holds it high and waits for a   |           | it sees awaiting. A settle time after    |                              |
|       | new rst_req pulse. Every later AHB       |           | raising rst_req keeps levels of an       |                              |
|       | transfer waits forever. Both resets at   |           | earlier restart from ending the new one  |                              |
|       | power-on, with core_rst_n released after |           | (Interface, section 10.4).               |                              |
|       | the fabric has dropped rst_req, show it. |           |                                          |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
| B3    | At the start of every fragment the first | moderate  | A valid bit travels with each step, and  | Hold check of the testbench  |
|       | advances move a sample computed from the |           | the aligned sample registers load only   | in every run.                |
|       | previous fragment's addresses over the   |           | at an advance with a valid step in stage |                              |
|       | refilled window into stage I3, so        |           | I2 (Specification, section 3.1).         |                              |
|       | aln_sample changes while aln_valid is    |           |                                          |                              |
|       | low.                                     |           |                                          |                              |
+-------+------------------------------------------+-----------+------------------------------------------+------------------------------+
