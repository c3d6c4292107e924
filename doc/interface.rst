.. ============================================================================
.. interface.rst -- ports, registers and access rules of Brive-FAL
.. ============================================================================

====================================
Brive-FAL Fragment Aligner Interface
====================================

1. Ports
========

The block ``fal`` has 151 input and 88 output pins on two clock domains.
Every port is modelled with a BUFx4_ASAP7_75t_R driver and a 10 fF load. The
budget of a port is its external delay in functional mode, the part of the
clock period used outside the block. In scan shift mode every port has a
budget of 50% of the 10 ns period. The ports are listed below.

=============  ===  =====  ======  ======  ===================================================
Name           Dir  Width  Clock   Budget  Description
=============  ===  =====  ======  ======  ===================================================
core_clk       in   1                      core clock, 941 ps
core_rst_n     in   1      core    470 ps  core reset, active low, synchronous
fabric_clk     in   1                      fabric clock, 2.0 ns, asynchronous to core_clk
fabric_rst_n   in   1      fabric  1.0 ns  fabric reset (HRESETn), active low, synchronous
fe0_sample     in   16     core    376 ps  reader 0 sample pair, bits 7:0 the earlier sample
fe0_start      in   1      core    376 ps  reader 0 first pair of a fragment
fe0_end        in   1      core    376 ps  reader 0 last pair of a fragment
fe1_sample     in   16     core    376 ps  reader 1 sample pair, bits 7:0 the earlier sample
fe1_start      in   1      core    376 ps  reader 1 first pair of a fragment
fe1_end        in   1      core    376 ps  reader 1 last pair of a fragment
desc_valid     in   1      core    470 ps  a descriptor is presented
desc_data      in   48     core    470 ps  descriptor (Specification, section 4)
desc_ready     out  1      core    470 ps  the descriptor slot is empty and the core domain
                                           is out of reset
aln_valid      out  1      core    424 ps  one aligned step is on the aln\_ ports
aln_sample0    out  16     core    424 ps  reader 0 aligned pair, bits 7:0 the earlier sample
aln_sample1    out  16     core    424 ps  reader 1 aligned pair, bits 7:0 the earlier sample
aln_first      out  1      core    424 ps  first step of a fragment
aln_last       out  1      core    424 ps  last step of a fragment
aln_tag        out  8      core    424 ps  tag of the fragment's descriptor
ahb_hsel       in   1      fabric  1.0 ns  slave select
ahb_haddr      in   12     fabric  1.0 ns  byte address
ahb_htrans     in   2      fabric  1.0 ns  transfer type
ahb_hwrite     in   1      fabric  1.0 ns  write when high
ahb_hsize      in   3      fabric  1.0 ns  transfer size, only 2 (32 bits) is served
ahb_hwdata     in   32     fabric  1.0 ns  write data, in the data phase
ahb_hready     in   1      fabric  1.0 ns  bus ready, the previous transfer ends
ahb_hrdata     out  32     fabric  1.0 ns  read data
ahb_hreadyout  out  1      fabric  1.0 ns  low while a transfer waits
ahb_hresp      out  1      fabric  1.0 ns  high for ERROR
ahb_irq        out  1      fabric  1.0 ns  interrupt, level
scan_en        in   1      both    50%     scan shift enable and SE of every clock gate
scan_in        in   9      both    50%     chain inputs, 0 to 7 on core_clk, 8 on fabric_clk
scan_out       out  9      both    50%     chain outputs, tied low in the RTL
=============  ===  =====  ======  ======  ===================================================

Every output except ``scan_out`` comes straight from a flip-flop, apart from
``ahb_hreadyout``, which is the AND of two flip-flops (section 6.1). The pin
edges are given in Specification, section 12.3.

The scan chains are stitched in the layout. In release 1.2 (run 21) chains
0 to 7 hold 666, 667, 667, 667, 666, 667, 667 and 667 flops and chain 8 holds
105. The inversion along each chain is given in the Integration Datasheet,
section 7.1, and the order of its flops in the hand-off's chain list
(``fal.chains.txt``).


2. Conventions
==============

Cycle t of a clock lies between its rising edges t and t+1. A signal presented
in cycle t is sampled at edge t+1. The inputs of every port are captured by
port registers without reset, and the logic behind them acts on the captured
values in the following cycle. A transfer on a valid and ready pair happens at
an edge where both are high.

Where two requests can meet on one address or resource, this document gives
the outcome, or states that the order is free and which outcomes are
possible. The testbench checks exactly these outcomes. The design itself is
described in the Brive-FAL Fragment Aligner Specification, cited here as
Specification.


3. Front-End Ports
==================

3.1 Samples and flags
---------------------

Each reader port carries one sample pair per core cycle, with the earlier
sample in bits 7:0. Samples are 8-bit two's complement. ``fe0_start`` and
``fe1_start`` mark the first pair of a fragment and ``fe0_end`` and
``fe1_end`` the last, both included, so a pair with both flags is a one-pair
fragment. Both readers must start a fragment in the same cycle and should
end it in the same cycle. Between fragments the ports carry servo data or
idle values, which are ignored. The ports have no backpressure.

The sequencer decides from the registered flags s0, s1, e0 and e1 of the two
stitchers, one cycle after the pair is presented.

3.2 Fragment start
------------------

A pair is outside a fragment when it belongs neither to an accepted fragment
nor to pairs being dropped. Every start outside a fragment consumes the
descriptor in the slot if there is one, whether the fragment is accepted or dropped, so the formatter and the
block stay in step. Each dropped fragment adds one to COUNT.dropped. The
outcomes outside a fragment are listed below.

=============  ==============================  ================================  ===========
Flags          Condition                       Outcome                           STATUS
=============  ==============================  ================================  ===========
s0 and s1      descriptor in the slot, fewer   accepted, descriptor bound,
               than 4 fragments queued, room   pair stored
               for the pair
s0 and s1      slot empty                      dropped                           no_desc
s0 and s1      descriptor in the slot, queue   dropped, descriptor discarded     overrun
               full or no room for the pair
s0 xor s1      any                             dropped on both readers,          pairing
                                               descriptor discarded if present
neither        any                             pair ignored
=============  ==============================  ================================  ===========

A dropped fragment's pairs are ignored up to and including the next pair with
e0 or e1, on either reader. This may be the start pair itself. A dropped
start sets only the status of its row above. The pairs dropped after it, or
after a cut by max_pairs or by a full buffer (section 3.3), are ignored
whatever their flags and set no status, the pair with the end flag that ends
the drop included.

3.3 Within a fragment
---------------------

Several of the cases below can apply to one pair, and each sets its own
status bit. Within an accepted fragment each pair is handled as listed below.

=================================  ==========================================  ===========
Event                              Outcome                                     STATUS
=================================  ==========================================  ===========
pair with room in the buffer       stored
e0 or e1                           the fragment closes after this pair
e0 differs from e1                 as above                                    pairing
s0 or s1 after the first pair      flag ignored, pair stored                   framing
pair number max_pairs without an   the fragment closes after this pair, later  framing
end flag                           pairs dropped up to the next end
pair finds the buffer full         pair not stored, the fragment closes at     overrun
                                   its last stored pair, pairs dropped up to
                                   the end (this pair's own end counts)
=================================  ==========================================  ===========

The rows apply only while the fragment is open. After a cut its pairs are
being dropped (section 3.2), so a fragment cut by a full buffer sets no
framing when its pairs reach max_pairs.

A fragment that closes early is aligned in full, with L equal to twice the
pairs stored, and gives its ``aln_last`` unless it gives no step (section 5).
Its last steps, whose taps reach past the cut, read padding there and differ
from the steps of the uncut fragment. The full test of the buffer keeps a margin of two words and sees
the fill's releases one cycle late, so the pair at which an overrun cuts a
fragment depends on the timing of the fill and is not fixed. A check
therefore compares a fragment that may be cut as a prefix of the model's
outputs for the uncut fragment, leaving out its last steps.


4. Descriptor Port
==================

4.1 Handshake
-------------

A descriptor is transferred at a rising edge where ``desc_valid`` and
``desc_ready`` are both high. ``desc_data`` is sampled only at that edge, and
its fields are given in Specification, section 4. ``desc_ready`` is a
registered output. It is high when the descriptor slot is empty and the core
domain is out of reset. It is low in the cycle after a transfer and stays low
until the slot empties.

4.2 One-slot rule
-----------------

The block holds at most one unbound descriptor. The descriptor in the slot is
bound to the next start outside a fragment (section 3.2), and that start
empties the slot whatever its outcome. A descriptor transferred at the same
edge that captures the start flags counts as being in the slot, so a
descriptor and its fragment's first pair may be presented in the same cycle.
``desc_ready`` is high again from the second cycle after the start pair that
empties the slot is presented. A start in the cycle right after a one-pair
fragment therefore finds no descriptor and is dropped with STATUS.no_desc.

4.3 Duties of the formatter
---------------------------

The block cannot tell a descriptor that is presented again from a new one,
so the formatter keeps the following rules:

* It sends one descriptor per fragment, in fragment order.
* A descriptor must be transferred no later than the edge that captures its
  fragment's start. The formatter withdraws a descriptor that is still
  waiting then, and the fragment is dropped with STATUS.no_desc.
* A core reset empties the slot. After the reset the formatter presents
  again the descriptor of every fragment that had not started, including one
  that it had transferred before the reset. A fragment has started when its
  start flags were presented before the first cycle after the reset
  (section 10.2).


5. Aligned Output Port
======================

``aln_valid`` is high for exactly one cycle per step, in the cycle after the
advance that moves the step into stage I3. The step's samples are on the
ports as listed below.

=============  ============================================================
Port           Content for step j (Specification, section 7.3)
=============  ============================================================
aln_sample0    {y_0[2j+1], y_0[2j]}, reader 0 output b and output a
aln_sample1    {y_1[2j+1], y_1[2j]}, reader 1 output b and output a
aln_first      high for step 0
aln_last       high for step n-1 (with aln_first on a one-step fragment)
aln_tag        tag of the fragment's descriptor
=============  ============================================================

The number of steps n is set by the NCO position (Specification, section 5.1).
A fragment of L samples gives about L / (2 * (1 + FR/65536)) steps, so it
gives more than L/2 steps when FR is negative and fewer when FR is positive.
A fragment of at most 6 pairs after a running start can give no step. It then
has no cycle with ``aln_valid``, so neither ``aln_first`` nor ``aln_last``
marks it, and ``aln_tag`` keeps the tag of the fragment before.

The port has no backpressure, and the joint equalizer takes every cycle with
``aln_valid`` high. Steps leave in order, and fragments leave in the order in
which they were accepted, never interleaved. ``aln_valid`` can be low between
steps of a fragment (a stall) and between fragments.

While ``aln_valid`` is low, ``aln_sample0``, ``aln_sample1``, ``aln_first``,
``aln_last`` and ``aln_tag`` hold their values. They change only at an edge
after which ``aln_valid`` is high, so ``aln_tag`` changes with the first step
of a fragment. ``aln_valid`` is low in every cycle of a core reset. A fragment
interrupted by a core reset ends without ``aln_last``.

The one exception to the hold rule is the edge that first samples
``core_rst_n`` low. A step that moves into stage I3 at that edge is dropped,
and the five held ports may change while ``aln_valid`` stays low. They are
undefined from there until the first step after the reset.


6. AHB Port
===========

6.1 Transfers
-------------

The block is an AHB-Lite slave on ``fabric_clk``. A transfer is taken at a
rising edge where ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high,
so NONSEQ and SEQ transfers are taken. Only 32-bit transfers
(``ahb_hsize`` = 2) at word-aligned addresses (``ahb_haddr[1:0]`` = 0) are
served. A served transfer is carried to the core domain, unmapped addresses
included, and ends after wait cycles whose number is not fixed. Every taken
transfer, served or not, gets at least one wait state, because
``ahb_hreadyout`` is the AND of the ready flip-flop and the inverted flip-flop
that registers a taken transfer. ``ahb_hwdata`` is sampled in the data phase.
``ahb_hrdata`` is valid in the cycle that ends a read with OKAY and undefined
otherwise. ``ahb_hreadyout`` is high whenever no transfer is pending. IDLE and
BUSY transfers, and cycles without ``ahb_hsel``, get the zero-wait OKAY.

6.2 Responses
-------------

ERROR takes two cycles, the first with ``ahb_hresp`` high and
``ahb_hreadyout`` low and the second with both high. Before it, every transfer
waits at least one cycle with ``ahb_hreadyout`` low and ``ahb_hresp`` low. The
core side never reports an error, so every ERROR is decided on the fabric side,
from the size and alignment of the transfer or from a core reset. The response
to each kind of transfer is listed below.

===============================================  ==================  =================
Transfer                                         Response            Effect
===============================================  ==================  =================
served, core domain running                      OKAY after waits    executed
to an unmapped address                           OKAY after waits    reads 0, write
                                                                     ignored
write to a read-only register or bit             OKAY after waits    ignored
write to EQ0, EQ1, SLICER or GAINS while         OKAY after waits    refused, sets
``STATUS.busy`` is high                                              STATUS.refused
                                                                     (section 7.8)
to SEED or STATE while the sequencer uses the    OKAY after longer   executed
memory                                           waits
``ahb_hsize`` other than 2, or                   ERROR after one     none
``ahb_haddr[1:0]`` other than 0                  wait
served, while the core domain is in reset or     ERROR               none
in its restart, outside a restart that a
fabric reset started (section 10.4)
sent to the core before a core reset             ERROR, or OKAY if   see section 10.5
                                                 already answered
taken during a restart that a fabric reset       OKAY after the      executed
started, for a core reset in it see section      restart
10.5
IDLE or BUSY                                     OKAY, zero wait     none
===============================================  ==================  =================

6.3 Interrupt
-------------

``ahb_irq`` is the level ``|(STATUS[4:0] & IRQ_ENABLE[4:0])``, computed in the
core domain and synchronized into the fabric domain. It follows a change after a
few cycles of synchronization, a delay that is not fixed. It stays high until
software clears the flags or their enables.


7. Registers
============

7.1 Register map
----------------

All registers are 32 bits wide and belong to the core domain. A core reset
sets the reset values, and a fabric reset leaves them alone. Unused bits read
0 and ignore writes. The map is listed below.

==================  ============  ======  ==========  ==============================================
Offset              Name          Access  Reset       Content
==================  ============  ======  ==========  ==============================================
0x000               STATUS        R/W1C   0x00000000  error flags, refused flag and busy (section 7.2)
0x004               IRQ_ENABLE    R/W     0x00000000  interrupt enables (section 7.3)
0x008               EQ0           R/W     0x00000020  loop equalizer taps of reader 0 (section 7.4)
0x00C               EQ1           R/W     0x00000020  loop equalizer taps of reader 1 (section 7.4)
0x010               SLICER        R/W     0x00000028  slicer threshold (section 7.5)
0x014               GAINS         R/W     0x000003E7  loop gains (section 7.6)
0x018               COUNT         RO      0x00000000  fragment counters (section 7.7)
0x400 + 8 x zone    SEED low      R/W     none        seed entry bits 31:0 (section 8)
0x404 + 8 x zone    SEED high     R/W     none        seed entry bits 63:32 (section 8)
0x800 + 8 x slot    STATE low     R/W     none        state entry bits 31:0 (section 8)
0x804 + 8 x slot    STATE high    R/W     none        state entry bits 63:32 (section 8)
others              (unmapped)    RO      0x00000000  read 0, writes ignored
==================  ============  ======  ==========  ==============================================

Zone and slot run from 0 to 127, so SEED covers 0x400 to 0x7FC and STATE
covers 0x800 to 0xBFC.

7.2 STATUS
----------

The flags are sticky and cleared by writing 1. Writing 0 has no effect. An
event of bits 0 to 3 falls in the second cycle after the pair that causes it
is presented. A write of 1 executed in that cycle (section 7.8) leaves the
flag set, and a STATUS read executed from the next cycle on returns the flag.
The fields are listed below.

=====  ========  ======  =====  ==========================================================
Bits   Field     Access  Reset  Set when
=====  ========  ======  =====  ==========================================================
0      overrun   R/W1C   0      a fragment is dropped for a full queue or buffer, or cut
                                by a full buffer (section 3)
1      no_desc   R/W1C   0      a fragment is dropped because no descriptor was in the
                                slot
2      pairing   R/W1C   0      the readers disagree on a start flag outside a fragment,
                                or on an end flag within one (section 3)
3      framing   R/W1C   0      a start arrives within a fragment, or max_pairs cuts one
4      refused   R/W1C   0      a write to EQ0, EQ1, SLICER or GAINS is refused because
                                busy is high (section 7.8)
8      busy      RO      0      high while a fragment is queued or being aligned, through
                                its drain and save
=====  ========  ======  =====  ==========================================================

With no other fragment queued, busy reads low from the seventh cycle after the
cycle in which the fragment's ``aln_last`` is presented, and from the eighth
when its descriptor sets the save bit.

7.3 IRQ_ENABLE
--------------

Bits 4:0 enable the interrupt for STATUS bits 4:0 one by one. The reset value
is 0.

7.4 EQ0 and EQ1
---------------

EQ0 holds the taps g_0 of reader 0 and EQ1 the taps g_1 of reader 1, each an
8-bit two's-complement value (Specification, section 8.2). The fields are
listed below.

=====  ======  ======  =====  ================================================
Bits   Field   Access  Reset  Meaning
=====  ======  ======  =====  ================================================
7:0    g_r[0]  R/W     32     tap of the current sample y_r[k]
15:8   g_r[1]  R/W     0      tap of y_r[k-1]
23:16  g_r[2]  R/W     0      tap of y_r[k-2]
=====  ======  ======  =====  ================================================

7.5 SLICER
----------

Bits 9:0 hold the unsigned slicer threshold T, with reset value 40.

7.6 GAINS
---------

The loop gains are shifts and are listed below.

=====  =====  ======  =====  ================================================
Bits   Field  Access  Reset  Meaning
=====  =====  ======  =====  ================================================
3:0    KP     R/W     7      proportional shift of the timing loop
7:4    KI     R/W     14     integral shift of the timing loop
10:8   SKP    R/W     3      proportional shift of the skew loop
14:12  SKI    R/W     0      integral shift of the skew loop
=====  =====  ======  =====  ================================================

7.7 COUNT
---------

COUNT is read-only and both fields wrap at 2^16. The fields are listed below.

=====  ========  ======  =====  ================================================
Bits   Field     Access  Reset  Meaning
=====  ========  ======  =====  ================================================
15:0   aligned   RO      0      fragments whose drain has ended, cut ones included
31:16  dropped   RO      0      fragments dropped at their start (section 3.2)
=====  ========  ======  =====  ================================================

7.8 Changes during traffic
--------------------------

EQ0, EQ1, SLICER and GAINS are used at every step of a fragment. A write to
any of them while STATUS.busy is high is refused, so that no fragment sees its
taps, threshold or gains change part way through. Release 1.1 executed such
a write, which took effect at a step that was not fixed, and had neither
STATUS bit 4 nor IRQ_ENABLE bit 4 (both read 0 and ignored writes).

The outcome is decided in one core cycle: the cycle in which the core side
executes the write, which ends with the core edge that raises ack (section
10.4). busy there is the value that a STATUS read executed in the same cycle
would return (section 7.2, bit 8). A write executed while busy is low is
applied: the register holds the new value from the next cycle on. A write
executed while busy is high is refused: the register keeps its value and
STATUS.refused is set from the next cycle on. Either way the transfer ends
with OKAY after waits, as every served write does (section 6.2), so no level
of the crossing changes, and a read returns the value that the register holds,
the old one after a refused write. Only these four registers refuse writes:
STATUS, IRQ_ENABLE, SEED and STATE are written while busy as before. The
outcomes at the edges of busy and where the write meets other events are
listed below.

==============================================  =============================================
Case in the executing cycle                     Outcome
==============================================  =============================================
busy rises: the first cycle in which a STATUS   refused, STATUS.refused set
read returns busy high
busy falls: the first cycle in which a STATUS   applied
read returns busy low
the fragment's start flags are presented, or    applied if no earlier fragment is queued or
the sequencer decides on the fragment (the      aligned, since busy rises when the sequencer
cycle after)                                    queues the fragment, in the second cycle after
                                                its start flags are presented; the fragment
                                                uses the new value from its first step.
                                                Refused otherwise
the idle cycle between two queued fragments,    refused, since busy stays high while the
in which the clock gate term of Specification,  second fragment is queued
section 11.2 drops
a core reset, ``reset_q`` present               the reset wins: the register and the flag
(Specification, section 11.2)                   take their reset values, and the transfer
                                                ends as section 10.5 says
a write of 1 to STATUS bit 4                    never in the same cycle as a refused write,
                                                since the core executes one transfer at a
                                                time; the flag is cleared from the next
                                                cycle on
a write to IRQ_ENABLE                           never in the same cycle as a refused write,
                                                for the same reason
==============================================  =============================================

Software writes these registers while busy is low, and finds a write that was
refused by STATUS.refused, or by its interrupt once IRQ_ENABLE bit 4 is set.


8. Seed and State Memories
==========================

8.1 Entry layout
----------------

A seed entry is loaded at the start of a fragment with start 1 or 3, and a
state entry at a restore (Specification, section 5.3). A save writes a state
entry. Both 128x64 memories use the entry layout below.

=====  =======  =====  =====================================================
Bits   Field    Width  Use
=====  =======  =====  =====================================================
15:0   phase    16     fractional NCO phase, loaded as P = {16'd0, phase}
29:16  FR       14     frequency offset
48:30  F        19     fine skew, saturated to the DEPTH range when loaded
60:49  IS       12     skew integrator
63:61  (spare)  3      as written by a high word write and read back as
                       stored, ignored when loaded, written 0 by a save
=====  =======  =====  =====================================================

The low AHB word holds phase, FR and F[1:0]. The high word holds F[18:2] in
bits 16:0, IS in bits 28:17 and the spare bits in bits 31:29.

8.2 Holding registers
---------------------

An entry is reached over AHB as two 32-bit words. One write holding register
and one read holding register serve every entry of both memories. The four
kinds of access are listed below.

===============  ==========================================================
Access           Effect
===============  ==========================================================
write low word   the write holding register takes ``ahb_hwdata``, the
                 memory is not accessed
write high word  the entry is written with {``ahb_hwdata``, write holding
                 register}, all 64 bits at once
read low word    the entry is read, bits 31:0 are returned and bits 63:32
                 go into the read holding register
read high word   the read holding register is returned, the memory is not
                 accessed
===============  ==========================================================

A high word access pairs with the last low word access of the same kind
(write or read), whatever its address. Software therefore writes an entry low
word first and reads it low word first, with no other low word access of the
same kind in between. The holding registers have no reset. A high word access
after a core reset and before the first low word access of its kind uses an
undefined value.

8.3 Arbitration and order
-------------------------

The sequencer reads an entry when a fragment starts from a seed or a saved
state, and writes one when a fragment with save ends. It goes first. An AHB
access that meets a sequencer access waits with ``ahb_hreadyout`` low and is
served afterwards. The sequencer makes at most two accesses per fragment, so
the wait is short. Every AHB write stores a whole entry and every low word
read takes a whole entry, so no value that mixes two writes is ever seen. The
outcomes where requests meet are listed below.

==============================================  =============================================
Case                                            Outcome
==============================================  =============================================
AHB and sequencer request in the same cycle     the sequencer access first
AHB reads the low word, a save writes the       the high word read returns the half captured
entry, AHB reads the high word                  with the low word, both from the old entry
save of fragment k and restore of the same      the restore reads the saved state
slot by fragment k+1
AHB high word write and a save to one entry     the later of the two holds the whole entry,
                                                the order is free
AHB write and a load of the same entry by a     the load reads the whole old or the whole
starting fragment                               new entry, the order is free
==============================================  =============================================

To get a defined result, software writes seeds and states while STATUS.busy
is low, or only to entries that no queued fragment uses.


9. Buffer Banks and SRAMs
=========================

9.1 Buffer banks
----------------

Each buffer bank has one port. The stitcher of the reader writes and the fill
of the reader reads, and their requests meet as listed below.

=============================================  ============================================
Case                                           Outcome
=============================================  ============================================
write and read at one bank in one cycle        the write is done, the read is not accepted
                                               and the fill presents it again next cycle
write and read at different banks              both are done
read of a partial word that is later written   the samples that the fill uses are the
again, complete                                same in the old and the new word, so the
                                               order does not matter
=============================================  ============================================

Read data arrives in the third cycle after the accepted request. A buffer
takes a write every fourth cycle (four pairs per word) and a read about every
fourth cycle, so a read is delayed by at most one cycle.

9.2 SRAM wrappers
-----------------

Every macro input is driven straight from a flip-flop in its wrapper, the
macro's read data is captured into a register in the wrapper, and the macro is
clocked through the wrapper's own clock gate (Specification, section 11.2).
Both wrappers have the ports ``clk``, ``scan_en``, ``req``, ``we``, ``addr``,
``wdata[63:0]``, ``rdata[63:0]`` and ``rvalid``. fal_sram_128x64 has
``addr[6:0]`` and the core reset port ``core_rst_n``, which it registers
itself. fal_sram_256x64 has ``addr[7:0]`` and ``core_reset``, the core reset
registered once in the top, which fal_fragbuf, holding the two banks of one
buffer, passes on with ``scan_en``. A request presented in cycle t proceeds as
listed below.

======  ==============================================================
Edge    Action
======  ==============================================================
t+1     the wrapper input registers capture the request
t+2     the macro's gate passes this edge, and the macro reads or writes
t+3     the wrapper output register captures the read data, and rdata
        with rvalid is high for one cycle from this edge
======  ==============================================================

The read latency is three edges. The macro gets no clock edge in a cycle
without an access, so its read data holds from edge t+2 until its next access.
Each wrapper resets its request and write-enable registers from the core reset
registered once on the ungated clock, while address and data registers have
no reset. A request presented before a core reset still
completes, and no request is taken while the core domain is in reset.

9.3 Behavioural SRAM models
---------------------------

The platform's simulation models cannot be used, because the fakeram_256x64
model ORs each write into the old word and the fakeram7_128x64 model is
empty. The project's behavioural models replace them in RTL and netlist
simulation, with the macro pins ``clk``, ``ce_in``, ``we_in``, ``addr_in``,
``wd_in[63:0]`` and ``rd_out[63:0]`` and no write mask. At a rising edge of
``clk`` they behave as listed below.

=====  =====  ==========================================================
ce_in  we_in  Action
=====  =====  ==========================================================
1      1      mem[addr_in] takes wd_in (a plain write), rd_out holds
1      0      rd_out takes mem[addr_in]
0      any    no access, rd_out holds
=====  =====  ==========================================================

Read data is held until the next read. The contents and ``rd_out`` start
unknown, and the design never reads an entry that it has not written, apart
from seed and state entries, which software writes first.


10. Resets and the Clock-Domain Crossing
========================================

10.1 Reset cycles
-----------------

A domain is in reset in every cycle that follows a rising edge at which its
reset port was sampled low. The last cycle of reset is the one whose closing
edge first samples the port high, and the first cycle after reset follows that
edge. At the ports of a domain, a transfer presented while the domain's reset
port is low is ignored, and one presented while it is high is handled. A transfer in
the last cycle of reset is captured by the port registers and handled by logic
that is already out of reset. A one-cycle reset (the port sampled low at one
edge) gives exactly one cycle in reset, which is also the last. A reset of one
domain alone leaves the other domain running (Specification, section 10).

10.2 Ports around a core reset
------------------------------

The behaviour of each port around a core reset is listed below. For the
inputs the column core_rst_n low means the cycles in which the port is
presented low (section 10.1), and for the outputs the cycles that follow an
edge at which it was sampled low. ``desc_ready`` can therefore still be high
in the cycle in which ``core_rst_n`` is first presented low, and a descriptor
transferred then is discarded with the slot.

================  =====================  ========================  ===========================
Port              core_rst_n low         Last cycle of reset       First cycle after
================  =====================  ========================  ===========================
front-end starts  ignored, a fragment    handled, the slot is      accepted when a descriptor
                  already open is        empty, so the fragment    is transferred in the same
                  abandoned              is dropped with no_desc   cycle, else dropped with
                                                                   no_desc
descriptor        desc_ready low         desc_ready low            desc_ready high, a
                                                                   descriptor is transferred
aligned output    aln_valid low          aln_valid low             aln_valid low
AHB transfers     ERROR                  ERROR                     ERROR until the restart
                                                                   ends, then OKAY
ahb_irq           falls after            falls after               follows STATUS, now 0
                  synchronization        synchronization
================  =====================  ========================  ===========================

After a core reset, pairs without a start flag are ignored until the next
start. The AHB row is on the fabric clock, and at the rated periods the
restart (section 10.4) ends about 14 fabric cycles after the last cycle of a
short reset and sooner after a long one, so a transfer in the first fabric
cycle after a core reset ends with ERROR. A testbench or software repeats the
access until it ends with OKAY. The AHB row applies outside a restart that a
fabric reset started, and a core reset during such a restart is covered in
section 10.5.

10.3 Ports around a fabric reset
--------------------------------

The core ports run on through a fabric reset. The AHB port behaves as listed
below.

=============  =========================  ==================================================
Port           In reset                   Last cycle of reset and first cycle after
=============  =========================  ==================================================
AHB transfers  ``ahb_hreadyout`` high,    a transfer is taken, waits with
               ``ahb_hresp`` low,         ``ahb_hreadyout`` low during the restart, then
               transfers ignored          is executed and ends with OKAY
ahb_irq        low                        follows STATUS after synchronization
=============  =========================  ==================================================

The response and interrupt flip-flops also take ``fabric_rst_n`` straight from
the pin, so the port shows ready, OKAY and the interrupt low from the first
cycle in reset on, whatever transfer was pending. A transfer that the core
side was executing when the fabric reset arrived is abandoned (section 10.5).
At the rated periods the restart ends about 11 fabric cycles after the last
cycle of reset.

10.4 Crossing and restart handshake
-----------------------------------

One AHB transfer at a time crosses between fal_ahb on the fabric side and
fal_regs on the core side. Control levels pass through two-flop synchronizers
(fal_sync), and the data is held stable while the level that qualifies it is
high. The reset value of each level is set by the reset of the domain that
drives it. The levels are listed below.

===========  ==============  =====  =========================================================
Signal       Direction       Reset  Meaning
===========  ==============  =====  =========================================================
req          fabric to core  0      a transfer is requested, qualifies addr[11:2], write and
                                    wdata[31:0]
rst_req      fabric to core  1      the fabric side runs a restart
ack          core to fabric  0      the transfer is done, qualifies rdata[31:0]
in_restart   core to fabric  1      the core side is in its restart and executes nothing
awaiting     core to fabric  1      the core side has not seen rst_req high since its reset
irq          core to fabric  0      interrupt level
===========  ==============  =====  =========================================================

A transfer is a four-phase handshake. The fabric raises req, and the core
executes the transfer and raises ack with rdata. The fabric ends the AHB
transfer and drops req, and the core drops ack. The fabric raises the next req
only after it has seen ack low. A write takes effect at the core edge that
raises ack. No error crosses the domains, because every ERROR is decided on
the fabric side.

After a reset of either domain both sides run a restart handshake before any
new transfer, in the following steps:

1. A fabric reset sets rst_req high and req low, and the fabric side starts a
   restart. A core reset sets in_restart and awaiting high and ack low.
2. Outside its restart, the fabric side takes in_restart or awaiting high as a
   core reset. It ends a pending transfer with ERROR, starts a restart and
   raises rst_req.
3. The core, once it sees rst_req high, drops awaiting, abandons any transfer,
   drops ack and holds in_restart high (raising it if it was running).
4. After raising rst_req the fabric ignores the core levels for 6 fabric
   cycles. It then holds rst_req high until it sees in_restart high and
   awaiting low, and drops rst_req.
5. The core leaves its restart, dropping in_restart, once it sees rst_req low
   and req low.
6. The fabric waits until it sees in_restart low, and then runs. If it sees
   awaiting high while it waits, the core has been reset again, and the
   fabric returns to step 4 by raising rst_req.

The awaiting level tells the fabric whether the core has answered the current
rst_req since its last reset. A core reset that falls after the fabric has
dropped rst_req sets awaiting again, and the fabric raises rst_req once more,
where it would otherwise wait for in_restart low while the core waits for a
new rst_req pulse. The settle time of step 4 covers the round trip of rst_req
through the core and both synchronizers at the clock periods given in the
Integration Datasheet, section 6.1, so a level that the core set before it saw
the new rst_req, for example at the end of the previous restart, never ends
the new one.

During a restart that a core reset started, every AHB transfer to the core
side ends with ERROR and has no effect. During a restart that a fabric reset
started, a transfer waits with ``ahb_hreadyout`` low and is executed after it.
Such a restart keeps its kind through a core reset that the core answers
while rst_req is still held high (step 3), so the waiting transfer is executed
after it and ends with OKAY. A core reset seen in step 6 turns it into one of
the first kind. Near the fall of rst_req either outcome can occur. Because the
core executes nothing in its restart, and the fabric raises a request only
after the restart and after seeing ack low, no acknowledge from before a reset
can end a transfer after it.

10.5 Transfers around a reset
-----------------------------

The outcome of an AHB transfer depends on how far it had got when a reset of
either domain arrived. The outcomes are listed below.

=======  ===================================================  ===================  ===================
Reset    Transfer                                             Response             Effect
=======  ===================================================  ===================  ===================
core     answered by the core before its reset, the fabric    OKAY, with the data  executed
         sees ack before in_restart or awaiting               read before the
                                                              reset
core     answered by the core before its reset, the fabric    ERROR                executed
         sees the reset first
core     sent to the core and not answered before its reset   ERROR                none
core     waiting to be sent, or taken during the core reset   ERROR                none
         or its restart, outside a restart that a fabric
         reset started
both     waiting in a restart that a fabric reset started,    OKAY after the       executed
         the core answers the rst_req still held high         restart
both     waiting in a restart that a fabric reset started,    ERROR                none
         the fabric sees the core reset in step 6
both     waiting in a restart that a fabric reset started,    OKAY or ERROR        executed with
         the core reset near the fall of rst_req                                   OKAY, none with
                                                                                   ERROR
fabric   presented while ``fabric_rst_n`` is low              ignored, ready and   none
                                                              OKAY
fabric   sent to the core when the fabric reset arrived       abandoned            undefined
fabric   taken in the last cycle of reset or during the       OKAY after the       executed
         restart                                              restart
=======  ===================================================  ===================  ===================

A read that ends with OKAY across a core reset never returns data older than
its own. A master cannot tell the core-reset cases that end with ERROR
apart, so it treats the effect of such a transfer as undefined and repeats
it. Only a SEED or STATE write keeps its effect through a core reset, because
the reset returns every register to its reset value (section 7.1).
