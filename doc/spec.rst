.. ============================================================================
.. spec.rst -- specification of the Brive-FAL fragment aligner
.. ============================================================================

========================================
Brive-FAL Fragment Aligner Specification
========================================

1. Function
===========

Brive-FAL aligns the sample streams of the two readers of one TDMR actuator in
a hard-disk-drive SoC, which carries one instance per actuator. Each reader
front end delivers two 8-bit two's-complement samples per core cycle (2.125
GS/s per reader) together with fragment start and end flags. A stitcher per
reader packs the samples into a circular buffer of two SRAM banks and leaves
out the servo gaps, so the two parts of a split sector lie next to each other
in the buffer. A fill engine copies buffered samples into a window register
file of DEPTH entries per reader. A 4-tap interpolator per reader then
produces two samples per cycle at the instants set by one numerically
controlled oscillator (NCO), which both readers share.

The timing loop steers the NCO. It filters the interpolated samples of both
readers with a 2-input loop equalizer of three taps per reader, slices the
result to ternary symbols, forms a Mueller-Muller timing error and applies a
PI filter. The skew loop steers the fine offset of reader 1 against reader 0
from a sign cross-correlation of the two readers, also through a PI filter.

Every fragment comes with a descriptor from the formatter. The descriptor
selects whether the loops start from their running state, from per-zone seeds
or from a loop state saved earlier, and whether the final state is saved.
Aligned samples leave valid-qualified toward the joint equalizer, two per
reader and cycle. Configuration, seeds, saved states and status are reached
over 32-bit AHB-Lite on the fabric clock.

The block is hardened flat in ASAP7 as one level named ``fal``. Its ports and
registers are given in the Brive-FAL Fragment Aligner Interface, cited here as
Interface. The text writes G for DEPTH/2. The main figures of the block are
listed below.

======================  ====================================================
Item                    Value
======================  ====================================================
Core clock              941 ps (1.0625 GHz)
Fabric clock            2.0 ns (500 MHz), asynchronous to the core clock
Throughput              2 aligned samples per cycle and reader, sustained
Window depth DEPTH      96, from 48 to 96 in steps of 4 accepted
Fine skew range         plus or minus (G - 3) samples around the coarse skew,
                        45 at DEPTH 96
Coarse skew             -512 to 511 samples
Fragment length         1 to 8,192 sample pairs (at most 16,384 samples)
Buffer                  4,096 samples per reader
Fragment queue          4 fragments
Loop state slots        128
Seed zones              128
Timing loop latency     10 cycles (11 allowed)
Skew loop latency       6 cycles (8 allowed)
Standard cells          about 41,200 placed before the clock tree
                        (section 12.4)
SRAM macros             4 fakeram_256x64 and 2 fakeram7_128x64
======================  ====================================================


2. Units
========

2.1 Modules
-----------

The RTL is divided into the modules below, one module per file. The cell
counts are those of the first synthesis at DEPTH 64, summed over all copies,
with each module mapped on its own before the design is flattened.

===============  ======  ====================================================  ======
Module           Copies  Function                                              Cells
===============  ======  ====================================================  ======
fal              1       top level, root clock gates                           376
fal_stitcher     2       port registers, word packing, gap drop, overrun       798
fal_fragbuf      2       two fal_sram_256x64 banks, write priority
fal_fill         2       buffer reads, coarse skew offset, window writes       4,546
fal_window       2       DEPTH x 8 register file, 2 write and 6 read ports     8,492
fal_addr_gen     1       12 port addresses, phases, issue and stall            1,255
fal_interp       2       coefficient lookup, 2 outputs x 4 taps, round, clamp  11,186
fal_coef_table   4       64 x 4 coefficient table, two inside each
                         fal_interp (generated)
fal_timing_loop  1       loop equalizer, slicer, MM detector, PI, NCO          6,925
fal_skew_loop    1       sign cross-correlation, PI, fine skew                 776
fal_seq          1       descriptor slot, fragment queue, state load and save  2,398
fal_regs         1       core side of the AHB crossing, registers              1,028
fal_ahb          1       AHB-Lite slave, restart handshake, interrupt          268
fal_sram_256x64  4       wrapper and clock gate of fakeram_256x64              1,156
fal_sram_128x64  2       wrapper and clock gate of fakeram7_128x64             578
fal_clock_gate   9       wrapper of ICGx1_ASAP7_75t_L (3 root and 6 SRAM
                         gates)
fal_sync         2       two-flop synchronizers of the crossing levels
===============  ======  ====================================================  ======

The fal row also holds fal_fragbuf, the root gates and fal_sync, and the
fal_interp row holds its coefficient tables. The SRAM gates were added to the
wrappers after the first synthesis and are not in its counts. The
interpolators and the windows are the largest parts, and the windows scale
with DEPTH, which is therefore the sizing parameter (section 12.4).
Top-level parameter ``DEPTH`` has the default 96, and sign-off instantiates
``fal`` without an override, so the chosen value is written as the default.

2.2 Memories
------------

The six SRAM macros are listed below. Each sits behind a wrapper that
registers every macro input, captures the read data and gates the macro's
clock (Interface, section 9, and section 11.2).

=========================  ===============  ===============  ================================
Instance                   Macro            Wrapper          Use
=========================  ===============  ===============  ================================
u_buf0/u_bank0/u_macro     fakeram_256x64   fal_sram_256x64  reader 0 buffer, even words
u_buf0/u_bank1/u_macro     fakeram_256x64   fal_sram_256x64  reader 0 buffer, odd words
u_buf1/u_bank0/u_macro     fakeram_256x64   fal_sram_256x64  reader 1 buffer, even words
u_buf1/u_bank1/u_macro     fakeram_256x64   fal_sram_256x64  reader 1 buffer, odd words
u_state_mem/u_macro        fakeram7_128x64  fal_sram_128x64  loop state, 128 slots
u_seed_mem/u_macro         fakeram7_128x64  fal_sram_128x64  zone seeds, 128 zones
=========================  ===============  ===============  ================================


3. Aligner Pipeline
===================

3.1 Advance and stall
---------------------

The aligner pipeline moves as one. Every loop pipeline register (A, W1, I2,
I3, E4, E5, D6, T7, P8, N9, X4 and Q5) loads only at an edge where ``adv`` is
high. ``adv`` is a flip-flop in fal_addr_gen, decided one cycle ahead. A stall
is a cycle with ``adv`` low, in which the whole pipeline holds, so a stall
never changes a value. The aligned sample registers in stage I3 load only at
an advance that moves a valid step out of I2, so they also hold through the
drain and the refill between fragments.

A fragment of n steps issues steps 0 to n-1 into stage A, one per advance.
Nine drain advances follow the last step. They carry bubbles and let every
issued step's corrections reach N9 and Q5. An advance without a new step
occurs only in the drain.

3.2 Stages
----------

The table gives where step j is after each advance, counted from the advance t
that loads its addresses into stage A.

=====  =======  ==================================================  ==========================
Stage  Advance  Timing loop path                                    Skew loop path
=====  =======  ==================================================  ==========================
A      t        12 port addresses, phases and tap offsets of step   same
                j, from P, FR and F as held before the edge
W1     t+1      window select, coefficient lookup                   same
I2     t+2      tap alignment for output b, 8 x 10 products         same
                in carry-save form
I3     t+3      sum of 4 products, rounding, saturation             same
                (aligned sample registers)
E4     t+4      loop equalizer products                             X4 computes s_j
E5     t+5      loop equalizer sum z                                Q5 updates F and IS
D6     t+6      ternary slicer a                                    A loads step j+6 with
                                                                    the new F
T7     t+7      Mueller-Muller error e_j
P8     t+8      PI filter, prop_j and int_j
N9     t+9      P and FR updated
A      t+10     step j+10 is the first to use step j's correction
=====  =======  ==================================================  ==========================

3.3 Loop latency
----------------

The timing loop runs from the read address of step j at advance t to the read
address of step j+10 at advance t+10, the first step that uses the timing
correction of step j. It closes in 10 cycles against the 11 allowed. The skew
loop closes in 6 cycles against the 8 allowed, because Q5 updates F at t+5 and
the step entering A at t+6 uses it. In steady state every cycle is an advance,
so these counts are core cycles.

A stage that misses timing later may be split only while both loops stay
within their limits, which leaves one spare cycle in the timing loop and two
in the skew loop. The reference model reproduces these latencies exactly, so a
change to them is a change to the model too.

3.4 Window read
---------------

The window read takes one cycle, from the port address register in stage A
through the DEPTH-entry select to the tap register in W1. Each of the 12 read
ports has a private copy of its address register, so no address net fans out
beyond its own port. The copies hold binary entry numbers.

3.5 Issue rule
--------------

Step j is issued when all of the following hold:

* both windows hold the coordinates b_r(j) to b_r(j)+5 of the step
  (section 7.2),
* the position test of section 5.1, (P_j >>> 16) < E, holds.

While a fragment is open, the first condition implies the second, because
the window of reader 0 then holds coordinates up to (P_j >>> 16) + 4, and no
coordinate past the stored samples of an open fragment is known yet
(section 6.4). The length is needed only once the fragment is closed, and
when the test then fails, no further step is issued and the drain follows.
The first step of a fragment also waits until both windows are full
(section 6.4). The rule sets timing only, never values. Because ``adv`` is
registered, the test may be conservative, but it must not stall in steady
state while both readers have at least 12 samples of look-ahead.

The test in fal_addr_gen is conservative in two ways. It compares the window
pointer W_r of each reader with the base b_r held in stage A. A new step may
enter stage A only while W_r >= b_r + 10 on both readers, because its own base
can lie up to 4 coordinates past b_r, and a step held in stage A needs
W_r >= b_r + 6. The position test keeps the distance from the end to
floor(P) in a register, with the end taken two cycles after the pair count
that the fills see, and compares it with the whole samples that each possible
increment of P adds at this edge. While the fragment is open this end is too
small, never too large, and once the fragment is closed it is exact, so the
end of a fragment costs no stall. The register loads the end at each
fragment start and follows the end's change in every cycle after it, so a
wrong end at the load cancels out one cycle later. The end counts from the
pair count of the open fragment and the start offset of section 5.3, and the
core reset clears both (section 10.1), so that no power-up value enters the
distance register even for that cycle. The cycle in which the test fails on a
closed fragment makes the first drain advance and marks the step that enters
or is held in stage A as the last, so the drain follows the last step without
a gap.


4. Descriptor Format
====================

A descriptor is 48 bits wide and describes one fragment. The handshake that
carries it is given in Interface, section 4. Its fields are listed below.

=====  =========  ============================================================
Bits   Field      Meaning
=====  =========  ============================================================
7:0    tag        copied to ``aln_tag`` for the whole fragment
9:8    start      loop start state: 0 running, 1 zone seed, 2 restore slot,
                  3 is treated as 1
10     save       save the loop state to ``slot`` after the fragment
17:11  zone       seed memory entry, used when start is 1 or 3
24:18  slot       state memory entry, used by restore and save
34:25  coarse     coarse skew C of reader 1 in samples, signed (-512 to 511)
47:35  max_pairs  length limit in sample pairs, 1 to 8,191, and 0 for 8,192
=====  =========  ============================================================


5. Fragments
============

5.1 Fragment and steps
----------------------

A fragment is the run of sample pairs from a pair flagged start to a pair
flagged end, both included and both readers together. Its length L is twice
the number of pairs stored, at most 16,384 samples. Every step gives two
aligned samples per reader and moves the NCO by 2 * (1 + FR/65536) samples,
plus the timing correction (section 8.4). The number of steps therefore
follows the NCO and not the number of pairs.

Each fragment has a signed integer start offset N (section 5.3), and its
positions are counted in coordinates in which reader 0 coordinate m holds
fragment sample m + N (section 6.3). E = L - N is the first coordinate past
the stored samples of reader 0. Step j is issued if and only if::

    (P_j >>> 16) < E

where P_j is P as held when step j would enter stage A, after the updates of
every earlier advance, which is the P that forms the positions of step j
(section 7.2). Steps are issued in order, and the first j that fails the test
is not issued, so the fragment has n = j steps. Output a of reader 0 of every
step thus lies inside the stored samples. ``aln_first`` marks step 0 and
``aln_last`` step n - 1.

A fragment with FR < 0 gives more than L/2 steps, and one with FR > 0 gives
fewer. n is 0 when the first step already lies at or past the end, which
needs N >= L and so L <= 12. Such a fragment gives no aligned output, and its
nine drain advances run without changing the loop state.

Up to four fragments can be stored and not yet fully aligned, counting the one
being aligned. They are aligned one at a time, in the order in which they were
accepted. How a fragment is accepted, cut or dropped at the front-end ports is
given in Interface, section 3.

5.2 Split sectors
-----------------

A sector interrupted by a servo wedge arrives as two fragments with a gap
between them. The stitcher stores the second fragment directly after the
first. The formatter gives the second fragment the running start, so the
loops continue from the state reached at the end of the first, and the NCO
continues from the position it reached, counted from the second fragment's
first sample (section 5.3). Every fragment is still aligned from its own
samples, with padding beyond its ends (section 6.5).

5.3 Start state
---------------

The loop state is loaded while the pipeline is empty, after the previous
fragment's drain and save and before the fill of the new fragment starts. The
descriptor's start field selects the source, as listed below.

=====  ==========  ==============================================================
Start  Name        Start offset N and loop state at the first step
=====  ==========  ==============================================================
0      running     N = (P >>> 16) - E and P = P mod 65536, with the final P and
                   E of the previous fragment, and FR, F and IS are kept
1, 3   seed        N = 0, entry ``zone`` of the seed memory
2      restore     N = 0, entry ``slot`` of the state memory
=====  ==========  ==============================================================

A running start places the first step where the NCO stopped, counted from the
new fragment's first sample, at sample N + P/65536. The final P of a fragment
without steps is its start P, so the next offset is N - L. From a memory
entry, P is loaded as {16'd0, phase}, FR and IS are taken as stored, and F is
saturated to the range of section 7.1. The entry layout is given in
Interface, section 8.1. After a core reset the running state is zero, and N,
P, FR, F and IS are all 0.

The last step starts from P below E, and the advance that issues it moves P
by less than 3.25 samples (2 * (1 + 8,191/65,536) plus a correction below one
sample). Each of the nine drain advances moves P by at most one sample either
way, so a running start gives N in [-9, 12]. N is held as a 6-bit signed
value.

5.4 Save
--------

When the save bit is set, the sequencer writes {3'b0, IS, F, FR, P[15:0]}
into entry ``slot`` of the state memory once the drain has ended. The saved
phase is the fraction of the position of the next step. N is not saved, so a
restore places the first step within the new fragment's first sample. A
fragment's save reaches the memory before the next fragment's state load, so
a restore from the slot that the previous fragment saved reads that saved
state.

5.5 Turnaround
--------------

Between two fragments the aligner drains, saves, loads the next start state
and refills both windows. This takes about G + 20 cycles (planning figure).
The front-end gap between fragments and the buffer absorb it. Output
throughput is measured over the steady part of each fragment.


6. Buffers and Windows
======================

6.1 Buffer
----------

Each reader has a circular buffer of 4,096 samples in two 256x64 banks. A word
holds 8 samples, sample i in bits 8i+7:8i, so the earlier sample is in the
lower bits. Sample address a[11:0] lies in word a[11:3] at position a[2:0].
Word address w[8:0] selects bank w[0] and row w[8:1], so consecutive words
alternate between the banks. Both stitchers store their pairs in lockstep at
the same sample addresses, with pairs at even addresses. Fragments are packed
without gaps, and fragment k+1 starts at the address after the last pair of
fragment k.

The stitcher writes a word once its four pairs are complete. When a fragment
closes on a partial word, that word is written at once and written again,
complete, when the next fragment fills it. The bank access rules are given in
Interface, section 9.

6.2 Overrun
-----------

The buffer is full when storing a pair would overwrite a word that the fill of
that reader has not released. The fill releases words behind its window, and
the rest of a fragment when the fragment's drain ends. The full test keeps
two free words between the newest pair and the oldest word in use, and it
sees a release one cycle late. A pair that finds the buffer full is not
stored, and the fragment is cut there (Interface, section 3.3).

6.3 Window coordinates
----------------------

The window of each reader holds DEPTH entries of 8 bits in flip-flops without
reset. It has two write ports, which write an even entry and the following odd
entry together, and six read ports with a combinational select into the W1
register.

Positions are counted in coordinates, signed integers that restart with every
fragment. Reader 0 coordinate m holds fragment sample m + N, where N is the
fragment's start offset (section 5.3). Reader 1 coordinate m holds fragment
sample m + N + C, where C is the descriptor's coarse skew. Coordinate m is
kept in entry m mod DEPTH, taken non-negative.

6.4 Fill, underrun and stall
----------------------------

For each fragment, fill r writes coordinate pairs (W, W+1) in increasing order
from W = 2 - G, at most one pair per cycle. It writes a pair only when both
conditions hold:

a. W + 1 < b_r + G + 3, where b_r is the base of reader r of the step held in
   stage A, and b_r = -1 before the first step of the fragment is issued.
b. Both samples are known. A sample is known when it is padding
   (section 6.5) or stored and committed in the buffer.

The window of reader r is full when W_r >= b_r + G + 3. Before the first step
it then holds coordinates 2 - G to G + 1, which is DEPTH entries. Each window
follows the base of its own reader, so reader 1 never waits for reader 0's
window and the other way round. The fill takes b_r one cycle late, which only
delays writes, because the base never decreases within a fragment.

When the samples for the next step have not yet reached a window, because the
buffer has not committed them, the issue rule holds the step back and the
pipeline stalls. Output pauses (``aln_valid`` low) for those cycles, and the
loop values are the same as without the stall.

6.5 Padding at the fragment ends
--------------------------------

A sample outside [0, L) reads as 0 on both readers. For reader 0 this is every
coordinate m with m + N outside [0, L). For reader 1 it is every coordinate m
with m + N + C outside [0, L). Padding past the end is known as soon as the
fragment is closed, so the last steps never wait for samples of a later
fragment, and every fragment finishes from its own data. Buffer contents
beyond a fragment's ends, such as the other part of a split sector, never
reach its taps.

6.6 Fine skew range
-------------------

The fine skew range follows from the window coordinates at the first step of
a fragment. Every start state leaves P in [0, 1), so the first step has
b_0 = -1, and both windows then hold coordinates 2 - G to G + 1. This holds
for the running start too, because its whole samples go into N and only the
fraction stays in P, and N shifts the samples against the coordinates without
changing any arithmetic in coordinates. For a fine skew of f samples the
first step of reader 1 has the base b_1 = floor(P + f) - 1, which is
floor(f) - 1 or floor(f), and needs coordinates b_1 to b_1 + 5. These lie
inside the window when::

    2 - G <= floor(f) - 1        and        floor(f) + 5 <= G + 1

which holds for every f in [-(G - 3), G - 3). F is saturated to this range,
[-(G - 3) * 4096, (G - 3) * 4096 - 1] in its units of 2^-12 sample, so a
running start with the final F of the previous fragment is always valid.

Later in the fragment, fill r writes at most up to coordinate b_r + G + 2,
whose entry is the one of coordinate b_r - G + 2, below every coordinate that
the step in stage A or a later step needs. The base of neither reader
decreases within a fragment. One step moves P by at least
2 * (1 - 1/8) - 1 = 0.75 samples (smallest step and most negative
proportional correction), and F by at most (4 << 7) + 2047 units, which is
0.62 samples. The total skew of reader 1 against reader 0 is C + f. The
resulting ranges are listed below.

=====  ===  ==========================
DEPTH  G    Fine skew range (samples)
=====  ===  ==========================
48     24   -21 to 21
64     32   -29 to 29
96     48   -45 to 45
=====  ===  ==========================


7. Interpolator
===============

7.1 Loop state
--------------

Saturation (sat) clamps a value to its stated range. The NCO and the skew
offset are held in the four two's-complement values below.

=====  =====  ============  ===================================================
Value  Bits   Unit          Meaning and range
=====  =====  ============  ===================================================
P      32     2^-16 sample  NCO position of output a of reader 0, in reader 0
                            coordinates (Q16.16)
FR     14     2^-16 sample  frequency offset, one output sample advances by
                            1 + FR/65536, range -8,192 to 8,191
F      19     2^-12 sample  fine skew of reader 1, range -(G - 3) * 4096 to
                            (G - 3) * 4096 - 1
IS     12     2^-12 sample  skew integrator, range -2,048 to 2,047
=====  =====  ============  ===================================================

7.2 Sample positions
--------------------

Step j produces output a and output b of each reader. Their positions are
formed in stage A from P, FR and F as held before the advance::

    pa0 = P
    pb0 = P + 65536 + FR
    pa1 = P + (F << 4)
    pb1 = P + 65536 + FR + (F << 4)

For reader r the base, the tap offset and the two phases are::

    b_r       = (pa_r >>> 16) - 1
    d_r       = (pb_r >>> 16) - (pa_r >>> 16)        in {0, 1, 2}
    phase_a_r = pa_r[15:10]
    phase_b_r = pb_r[15:10]

Read port i (0 to 5) of reader r reads coordinate b_r + i. Output a takes the
taps x[b_r + i] with phase_a_r, and output b the taps x[b_r + d_r + i] with
phase_b_r, for i = 0 to 3. The phase is the top six fraction bits, truncated.

7.3 Arithmetic
--------------

Each output is a 4-tap sum of 8-bit signed samples and 10-bit signed
coefficients, rounded half up and saturated to 8 bits::

    acc = sum(i = 0..3) COEF[phase][i] * x[i]
    y   = sat8((acc + 128) >>> 8)                    sat8 clamps to [-128, 127]

COEF is a table of 64 rows of four coefficients. Row p holds the cubic
convolution (Keys) kernel with a = -0.5 at t = p/64 for the taps at offsets
-1, 0, 1 and 2, each weight times 256 rounded to the nearest integer (no
weight falls exactly on a half, and the generator rounds halves up). Tap 1 then absorbs the rounding, so every row sums to 256. Row 0
is (0, 256, 0, 0) and passes x[1] unchanged. The table is generated by
``model/coef_table.py``, which also writes the combinational module
fal_coef_table (coefficient i in bits 10i+9:10i).

The outputs of reader r form the sequence y_r[2j] (output a of step j) and
y_r[2j+1] (output b). Their place on the aligned-sample ports is given in
Interface, section 5.


8. Loop Equations
=================

8.1 Conventions
---------------

The equations are exact and are the reference for the model, the RTL and the
testbench. ``>>>`` is an arithmetic shift right (rounding toward minus
infinity) and ``<<<`` a shift left. Index k counts output samples of the
fragment from 0. Every history term before the fragment's first output
(y, z and a at k < 0) is 0, so each fragment starts its equalizer, slicer and
correlator history afresh.

8.2 Timing loop
---------------

The loop equalizer, slicer, detector and PI filter are::

    z[k]   = (sum(r = 0,1) sum(i = 0..2) g_r[i] * y_r[k-i]) >>> 6
    a[k]   = +1 if z[k] > T,  -1 if z[k] < -T,  else 0
    e_j    = sum(k = 2j, 2j+1) (z[k] * a[k-1] - z[k-1] * a[k])
    prop_j = sat((e_j <<< 8) >>> KP, -65536, 65535)
    int_j  = (e_j <<< 8) >>> KI

The taps g_r[i] are 8-bit signed, T is 10-bit unsigned, and KP and KI lie in
0 to 15 (Interface, section 7). Because every y lies in [-128, 127], z lies
in [-1,536, 1,536] and fits 12 bits without saturation, and e_j lies in
[-6,144, 6,144].

8.3 Skew loop
-------------

The sign correlator and the skew PI filter are::

    sgn(v) = +1 if v >= 0, else -1
    s_j    = sgn(y_0[2j-1]) * (sgn(y_1[2j])   - sgn(y_1[2j-2]))
           + sgn(y_0[2j])   * (sgn(y_1[2j+1]) - sgn(y_1[2j-1]))
    F      <- sat(F + (s_j << SKP) + IS)          IS as held before this update
    IS     <- sat(IS + (s_j << SKI))

SKP and SKI lie in 0 to 7. A history sample before the fragment's first
output is 0, so its sign is +1.

8.4 State updates
-----------------

Stage N9 updates the NCO at every advance::

    P  <- P + (issue ? 2 * (65536 + FR) : 0) + (P8 valid ? prop : 0)
    FR <- sat(FR + (P8 valid ? int : 0))

Here issue means that a new step enters stage A at this advance, which
follows the position test of section 5.1, and FR on the right is the value
before the edge. An issuing advance thus moves P by 2 * (1 + FR/65536)
samples before the correction. Stage Q5 applies the skew update of
section 8.3 at every advance where X4 holds a valid step. After the drain of
section 3.1 every issued step has been applied, and P, FR, F and IS are the
final state of the fragment, from which a running start takes its offset
(section 5.3).


9. Registers
============

Configuration and status live in the core domain and are reached over AHB.
Fields, access and reset values are given in Interface, section 7. The map is
summarized below. A write to EQ0, EQ1, SLICER or GAINS while STATUS.busy is
high is refused (Interface, section 7.8).

==================  ==========  ==============================================
Offset              Name        Content
==================  ==========  ==============================================
0x000               STATUS      sticky error flags, refused flag, busy
0x004               IRQ_ENABLE  interrupt enables of the flags
0x008               EQ0         loop equalizer taps of reader 0
0x00C               EQ1         loop equalizer taps of reader 1
0x010               SLICER      slicer threshold T
0x014               GAINS       KP, KI, SKP, SKI
0x018               COUNT       fragments aligned and dropped
0x400 to 0x7FC      SEED        128 seed memory entries, two words each
0x800 to 0xBFC      STATE       128 state memory entries, two words each
==================  ==========  ==============================================


10. Resets and Crossing
=======================

10.1 Resets
-----------

Both resets are synchronous and active low. Each unit registers its domain's
reset once, straight from the port, so every unit of a domain enters and
leaves reset on the same edge, one cycle after the port. Control state is
reset, and so are the pair count of the open fragment and the start offset
of a running start, which the end of the stored samples reads (section 3.5).
Datapath registers, port registers and SRAM contents are not. A reset
pulse may be a single cycle long, and no port accepts a transfer while the
logic behind it is in reset. The cycle-exact behaviour at the ports is given
in Interface, section 10.

A few flip-flops also take the reset port itself and are clocked straight
from their domain's clock, ahead of every clock gate, so that an output is
right from the first cycle of reset. On the core side these are ``adv`` and
``aln_valid``, and ``desc_ready`` is computed from the port so that it rises in
the first cycle after reset. On the fabric side the response and interrupt
flip-flops of the AHB port take the port, so ``ahb_hreadyout``, ``ahb_hresp``
and ``ahb_irq`` show ready, OKAY and low in every fabric reset cycle.

The effect of a reset of one domain alone is listed below.

========================  =====================================  ==========================
Item                      Core reset                             Fabric reset
========================  =====================================  ==========================
Fragments in flight       abandoned, output stops without        unaffected
and queued                ``aln_last``
Descriptor slot           emptied                                unaffected
Buffer and window         pointers restart, contents unused      unaffected
P, FR, F, IS              zero                                   unaffected
Registers                 reset values, STATUS and COUNT         unaffected
                          cleared
Seed and state memory     contents kept, a save in progress      unaffected
                          leaves the old or the new entry
Holding registers         not reset                              unaffected
AHB transfer in flight    ERROR, or OKAY if the core had         abandoned, effect
                          answered it                            undefined
AHB during reset and      ERROR, no effect                       ignored while
restart                                                          ``fabric_rst_n`` is low,
                                                                 and waits and is executed
                                                                 when taken in the last
                                                                 cycle of reset or in the
                                                                 restart
``ahb_irq``               falls after synchronization            low, then follows STATUS
Restart handshake         runs                                   runs
========================  =====================================  ==========================

10.2 Clock-domain crossing
--------------------------

AHB transfers reach the registers and memories of the core domain one at a
time, through levels that pass two-flop synchronizers. fal_ahb is the AHB-Lite
slave on the fabric side and fal_regs executes the transfers on the core side.
A four-phase handshake on req and ack carries each transfer, with address,
direction and write data held stable while req is high and read data while
ack is high. The core side never reports an error. Every ERROR is decided on
the fabric side, from the size and alignment of a transfer or from a core
reset that it has seen, so no error level crosses the domains. Every NONSEQ
or SEQ transfer gets at least one wait state.

A reset of either domain is followed by a restart handshake on rst_req (fabric
to core) and on in_restart and awaiting (core to fabric). It ends with the old
transfer abandoned on both sides and with req and ack low, so no acknowledge
from before a reset can end a later transfer. The awaiting level stays high
from a core reset until the core has seen rst_req high, so the core answers
rst_req again after a core reset at any point of a restart, and the fabric
side raises rst_req once more if it has already dropped it. After raising
rst_req the fabric side waits a fixed settle time before it trusts the core
levels, so that at the clock periods given in the Integration Datasheet,
section 6.1, levels from before the request cannot end the restart. A transfer
waiting in a restart that a core reset started ends with ERROR, and one
waiting in a restart that a fabric reset started is executed after it. A core
reset during a restart of the second kind leaves it of that kind when the core
answers the rst_req still held high, and turns it into one of the first kind
when the fabric side sees the reset after it has dropped rst_req. Near the
fall of rst_req either can occur. A transfer that the core answered just
before its own reset can still end with OKAY and its own data, and one that it
had not answered ends with ERROR. The levels, the steps, the settle time and
the outcome of every transfer around a reset are given in Interface, sections
10.4 and 10.5.


11. Clocking
============

11.1 Clocks and modes
---------------------

The block has two asynchronous clock domains and two modes, listed below.

==============  ======================================================
Item            Value
==============  ======================================================
core_clk        941 ps, setup uncertainty 28 ps, hold 8 ps
fabric_clk      2.0 ns, setup uncertainty 60 ps, hold 8 ps
core_rst_n      active low, synchronous to core_clk
fabric_rst_n    active low, synchronous to fabric_clk (HRESETn)
func mode       both clocks at speed, scan_en = 0 by case analysis
shift mode      both clocks at 10 ns (100 MHz), scan_en = 1
Corners         SS (0.63 V, 100 C) and FF for setup and hold, TT for
                power, 5% OCV on cells and nets, 10% on the SRAMs
Core skew       at most 80 ps over flops and SRAM clock pins
==============  ======================================================

Everything crossing between the domains goes through fal_sync, two flops, and
is listed in the sign-off configuration with its scheme. The crossing itself
is described in Interface, section 10.

11.2 Clock gating
-----------------

The idle state (no fragment in flight, between wedges and during seeks) must
draw at most 15% of the sustained standard-cell power at TT, and at least 92%
of the flops must be behind clock gates. Three root gates, each a
fal_clock_gate (ICGx1_ASAP7_75t_L), stop whole parts of the core domain. They
are listed below with the busy term of each enable.

============  ============================================  ====================================
Enable        Clocks                                        Busy term
============  ============================================  ====================================
gate_reader0  stitcher 0 (gated part), fill 0, window 0,    registered start flag s0, fragment
              interpolator 0                                open, pairs of reader 0 stored but
                                                            not yet written to the buffer,
                                                            sequencer busy
gate_reader1  the same parts of reader 1                    as gate_reader0, with s1 and the
                                                            pairs of reader 1
gate_align    fal_addr_gen, fal_timing_loop, fal_skew_loop  sequencer busy
============  ============================================  ====================================

The enable of each root gate is ``reset_q | busy | linger``. ``reset_q`` is
the core reset port registered on the ungated clock, and linger is a
three-stage shift register of the busy term. Cycle n is the core clock cycle
that begins with rising edge n, and a term is present in cycle n when it holds
between edges n and n + 1. Each enable is asserted in every cycle in which
``reset_q`` or its busy term is present and in the three cycles that follow,
and it is deasserted in all other cycles. It therefore rises in the cycle of
its first cause, in time for the edge that ends that cycle, and falls in the
fourth cycle after its last cause. Causes separated by three idle cycles or
fewer keep the gate open throughout. The linger lets the last buffer write and
the SRAM wrapper registers behind it complete before the clock stops.

``reset_q`` is present in each cycle whose first edge samples ``core_rst_n``
low. The start flag s0 is present in the cycle after the pair with
``fe0_start`` is presented, which is the cycle in which the sequencer decides
on the fragment (Interface, section 3.1). The sequencer is busy from the
second cycle after the start flags of an accepted fragment until its state
load, alignment, drain and save are done. This is the sixth cycle after the
cycle in which the fragment's last step is presented (``aln_valid`` and
``aln_last`` high), or the seventh when its descriptor sets the save bit. A
fragment queued behind another keeps the sequencer busy, apart from one idle
cycle between the two, which the linger bridges. A core reset ends the busy
sequence and closes an open fragment. A fragment is open, and its pairs wait
to be written, only from the cycle after its start flags until it closes, and
from the cycle after that on the sequencer is busy with it or with an earlier
fragment. This busy term of the gates (``sequencing`` in fal_seq) is not
STATUS.busy, which stays high while a fragment is queued, also in the idle
cycle between two fragments (Interface, section 7.2).

The resulting enable timing for single events in an otherwise idle block is
listed below. Cycle n is the first cycle of the event, and L is the cycle in
which the fragment's last step is presented.

=========================================  ==========================  ========================
Event from cycle n                         gate_reader0, gate_reader1  gate_align
=========================================  ==========================  ========================
core reset, ``core_rst_n`` sampled low at  asserted n to m + 3         asserted n to m + 3
edges n to m
start flags of a dropped fragment          asserted n to n + 3 on      not asserted
                                           each reader with a flag
start flags of an accepted fragment        asserted n to L + 9         asserted n + 2 to L + 9
the same with the save bit set             asserted n to L + 10        asserted n + 2 to L + 10
=========================================  ==========================  ========================

A reader enable thus equals ``gate_align`` in every cycle except the cycle of
that reader's start flag and the three that follow, in which it is asserted.
The gated units reset from the same ``reset_q`` (``core_reset``), so every
gated control flop sees an edge in reset, at the edges that follow those at
which the port was sampled low. The port itself never reaches a gate enable,
because the gate latches at the tree root are clocked about 165 ps ahead of
the registers and its budget leaves no time for that. The advance flag and
``aln_valid`` of the address generator are therefore clocked by the ungated
clock, with a load enable of ``gate_align | scan_en``, and cleared from the
port. Behind the align gate they would see the first edge of a reset only
once ``reset_q`` has opened it, and a power-up or scan-loaded 1 would last
through the first cycle of the reset. ``aln_valid`` is low from the first
cycle of every reset. The port registers of each reader (16 sample and 2 flag
bits) stay on the ungated clock, and the reader's gate opens from the
registered start flag, so the first pair of a fragment that starts from idle
is kept.

Each SRAM wrapper clocks its macro through a gate of its own, a
fal_clock_gate (``u_macro_gate``) whose enable is the wrapper's request
register ``ce_q``. The six SRAM gates are listed below.

============================  =================
SRAM gate                     Clock of the gate
============================  =================
u_buf0/u_bank0/u_macro_gate   gclk_reader0
u_buf0/u_bank1/u_macro_gate   gclk_reader0
u_buf1/u_bank0/u_macro_gate   gclk_reader1
u_buf1/u_bank1/u_macro_gate   gclk_reader1
u_state_mem/u_macro_gate      core_clk
u_seed_mem/u_macro_gate       core_clk
============================  =================

The enable of an SRAM gate is asserted in cycle t + 1 exactly when the
wrapper's ``req`` is present in cycle t and its reset register is clear in
cycle t, and it is deasserted in every other cycle. The reset register is the
core reset port registered once on the ungated clock (``reset_q`` inside
fal_sram_128x64, the ``core_reset`` input of fal_sram_256x64). The macro thus
gets exactly one rising edge for each access, edge t + 2 of Interface,
section 9.2, with ``ce_in`` high, and no edge in any other cycle while
``scan_en`` is low. For a buffer bank the reader's root gate must be open at
edges t + 1 to t + 3 as well. A request comes only from a gated unit of the
reader while its root gate is open, and the linger keeps that gate open for
the three edges that follow. A macro holds its read data between its edges,
so the data is still valid when the wrapper captures it at edge t + 3 with
the macro's clock already stopped.

Below the root gates synthesis infers register-level gates from clean enables
(``if (adv) q <= d;``). The descriptor slot, the state staging register
(its start offset aside) and the AHB holding registers load only on a
transfer and are gated by that enable. The configuration registers
(IRQ_ENABLE, EQ0, EQ1, SLICER, GAINS), the two fragment counters, the start
offset and the pair count of the open fragment load on their write, count or
staging and on the core reset, with the reset part of the enable (``if (reset_q || load) q <= reset_q ? INIT
: d;``), so they are gated as well. A reset that overrides the enable would
leave a register on the free-running clock. About 140 flops stay ungated,
which are the port registers, the reset registers, the status bits, the
sequencer state and the two flags of the address generator above. The SE pin of every ICG is driven by ``scan_en``.

11.3 Clock tree
---------------

``core_clk`` enters at the centre of the south edge and runs up a trunk to the
centre of the logic area, where the root gates are placed. The trees below
the root gates are built by the tree builder. Each SRAM gate is placed at its
macro's clock pin and hung from the branch net of its own clock that brings
the macro pin nearest the mean register arrival, so the SRAM clock pins are
balanced with the registers through their gates. Registers on port paths are held within 30 ps of the mean core
arrival at SS and FF, tighter than the sign-off window, so the ungated port
branches are padded to the depth of the gated ones. ``fabric_clk`` has its
own small tree at the south-east.

11.4 Scan
---------

Every flop is a scan flop (SDFHx1). Its QN output makes the chains inverting.
There are nine chains. Chains 0 to 7 are on ``core_clk`` and balanced, and
chain 8 is on ``fabric_clk``, so no chain crosses a clock domain and no lockup
latch is needed. No chain ends on the first stage of a synchronizer. Flops are
swapped after the floorplan and stitched by location after global placement.
In the RTL the scan ports exist, ``scan_out`` is tied low and ``scan_in`` is
unused. The flop count is recorded in section 12.4.

LVT is the default threshold flavour. SLVT is allowed for at most 35% of the
cells, and RVT for leakage recovery.


12. Floorplan
=============

12.1 Core size
--------------

The core is a rectangle 1.4 times wider than tall. Its size follows from the
starting utilization u = 46%, defined as standard-cell area after scan
insertion over the core area less the macros, their halos and any blocked
sliver. For a cell area A_c::

    A_core = A_c / u + A_blocked
    H      = sqrt(A_core / 1.4)
    W      = 1.4 * H

A_blocked counts each macro grown by its 2 um halo on every side that faces
the core. A side on the core edge has no halo. With the arrangement of
section 12.2 no sliver is left, as long as the channel east of reader 1's
pair is at least 18 um wide. The six macros alone cover 3,531.3 um2
(4 x 16.72 x 42.0 plus 2 x 16.72 x 21.6). The derivation for about 6,000 um2
of cells, the area of the first synthesis at DEPTH 96 with scan flops, is
given below.

==================================  ==========================================  ==========
Term                                Derivation                                  um2
==================================  ==========================================  ==========
Reader 0 bank on the west edge      (16.72 + 2) x (42.0 + 2)                    823.7
Other three fakeram_256x64          3 x (16.72 + 4) x (42.0 + 2)                2,735.0
Memory column                       (16.72 + 2) x (21.6 + 4 + 21.6 + 2)         921.0
A_blocked                           sum of the three rows above                 4,479.7
Cells A_c / u                       6,000 / 0.46                                13,043.5
A_core                              sum                                         17,523.2
==================================  ==========================================  ==========

This gives H = 111.9 um and W = 156.6 um, so the core is about 157 x 112 um.
At the RTL freeze the flow computed the outline with the same steps from the
cell area of the netlist, rounded it to the row (0.270 um) and site
(0.054 um) grid and added the die margin. The outline has been fixed since
then: the floorplan takes the frozen core and die and reports the starting
utilization against them, so a later RTL change cannot move the outline. The
outline of the block is recorded below.

========================  ====================  ====================
Item                      Derived above         Floorplan report
========================  ====================  ====================
Cell area after scan      6,000 um2             5,997.9 um2
Core W x H                156.6 x 111.9 um      156.492 x 111.780 um
Die width                                       158.652 um
Die height                                      115.560 um
Die area                                        18,334 um2
========================  ====================  ====================

The plan placed all six macros in one row along the north edge. That row
needs 166.3 um including its outer halos, more than the 157 um width of the
46% outline at the built cell area, so it would force a wider core below the
starting utilization. The arrangement of section 12.2 needs a core width of
141.6 um, which holds while A_c is at least about 4,500 um2, well below the
cell area at DEPTH 64.

12.2 Macro placement
--------------------

Reader 0's pair of banks stands in the north-west corner and reader 1's pair
next to it, both flush with the north core edge. The state and seed memories
stand in one column flush with the north-east corner, the seed memory on
top. With the seed memory on top the nets of the two memory wrappers were
7,050 um long and the placed slack +75.6 ps, against 7,982 um and +55.0 ps
the other way round. The pins of every macro lie on its west edge, on M4. The two banks of a
pair face one channel between them, with the left bank mirrored (MY), and the
two pairs stand back to back, separated only by their halos. The two memories
of the column are separated by their halos, too, and face west (R0) into the
channel between the column and reader 1's pair. The widths along the north
edge are::

    4 x 16.72 um (banks) + 2 x 18 um (pair channels) + 4 um (halos) = 106.88 um
    106.88 um + 18 um (east channel, least) + 16.72 um (column)      = 141.60 um

A channel is at least 18 um between macro edges, which leaves 14 um of rows
with taps inside the two 2 um halos. The east channel takes the remaining
width, about 33 um for the core of section 12.1. The channels hold the
wrapper registers and the hold delay cells at the SRAM inputs, 442 inputs in
all (74 per fakeram_256x64 and 73 per fakeram7_128x64). The delay cells are
needed because the SRAM views are typical only, so their 50 ps hold takes the
10% derate at FF as well, against about 45 ps from the launching flop.
Several delay cells per input are expected, an estimate because it rests on
the typical-only views, so a partial placement blockage keeps the channels at
half density. Any sliver narrower than 14 um is blocked and subtracted when
the core is sized.

In the table, c is the width of a pair channel, x is the west edge of the
macro measured from the west core edge, and y is its south edge measured from
the south core edge. The flow uses c = 18.2 um, so that the channel rows keep 14.04 um after
rounding to the site grid, which puts the banks at x = 0, 34.92, 55.64 and
90.56 um. For the core of section 12.1 the column stands at x = 139.77 um,
and the two memories of the column are 4.032 um apart (two halos rounded up
to the M4 pitch).
The positions are listed below.

=========================  ===============  ===========  ==================  ===========
Instance                   Macro            Orientation  x (um)              y (um)
=========================  ===============  ===========  ==================  ===========
u_buf0/u_bank0/u_macro     fakeram_256x64   MY           0                   H - 42.0
u_buf0/u_bank1/u_macro     fakeram_256x64   R0           16.72 + c           H - 42.0
u_buf1/u_bank0/u_macro     fakeram_256x64   MY           37.44 + c           H - 42.0
u_buf1/u_bank1/u_macro     fakeram_256x64   R0           54.16 + 2c          H - 42.0
u_seed_mem/u_macro         fakeram7_128x64  R0           W - 16.72           H - 21.6
u_state_mem/u_macro        fakeram7_128x64  R0           W - 16.72           H - 47.232
=========================  ===============  ===========  ==================  ===========

12.3 Pins and placement
-----------------------

Data flows from west to east. The pin edges are listed below.

=====  =====================================================  ======
Edge   Pins                                                   Count
=====  =====================================================  ======
West   fe0\_ on the upper half below the macros, fe1\_ on     36
       the lower half
East   aln\_ in reader order, below the memory column         43
South  desc\_, ahb\_, clocks, resets and scan                 160
North  none (macros and channels)                             0
=====  =====================================================  ======

The 160 south pins take about 1 um each along the 157 um edge. The port
registers and stitchers sit next to their sample pins. The windows and the
address generator sit at the centre of the logic area, reader 0's window above
reader 1's with the address generator between them, so the 12 read ports are
equally near to it. The interpolators lie east of the windows, the loops east
of them, and the aligned-sample registers along the east edge. The descriptor
pins and the sequencer are at the south-west and south-centre, and the AHB
pins, the registers and the fabric domain at the south-east. The wrappers of
the state and seed memories sit in the east channel. ``core_clk`` enters at
the centre of the south edge.

12.4 Sizing record
------------------

DEPTH was set from the first synthesis to the legal value that comes nearest
to 48,000 placed cells. The counts are standard cells without the SRAMs, from
the flow's synthesis, which maps each unit with ABC before flattening. The
area with scan flops counts every flop as its scan twin. The results are
listed below.

=====  ======  ==========  ===============  ======  ===========
DEPTH  Cells   Area (um2)  With scan flops  Flops   Clock gates
=====  ======  ==========  ===============  ======  ===========
64     39,782  4,994       5,348            4,861   154
80     41,026
96     42,833  5,486       5,971            5,402   186
=====  ======  ==========  ===============  ======  ===========

The trial placement at DEPTH 96 held about 41,200 cells before the clock
tree and the hold cells, without taps and tie cells. The final size at DEPTH 96
is recorded below from the sign-off run of the clean rebuild (run 16), with
the clock tree, the hold cells and the repair buffers in.

==============================  ==========
Figure at DEPTH 96, run 16      Value
==============================  ==========
Cells after synthesis           42,953
Placed standard cells           46,070
Logic cells (sign-off's count)  39,289
Standard-cell area              6,460.3 um2
==============================  ==========

DEPTH 96 is the largest legal value, and even there the block stays below
48,000 placed cells, so DEPTH 96 is the value nearest to 48,000 and is the
default of ``fal``. The fine skew range at DEPTH 96 is plus or minus 45
samples (section 6.6).


13. Power Grid
==============

Signals are routed on M1 to M7. The grid has rails on M1 and M2, straps on M5
to M9, and its supply pins on M9. The grid layers are listed below.

=====  ===========  =====================  =================================================
Layer  Direction    Straps                 Use
=====  ===========  =====================  =================================================
M1     along rows   rails                  standard-cell rails
M2     along rows   rails                  overlay on the M1 rails
M5     vertical     0.120 um, 10.8 um      over the cells, with vias down to every rail
                    pitch
M5     vertical     0.120 um, 5.4 um       over each macro from its own edge, with vias down
                    pitch                  to its M4 supply pins
M6     horizontal   0.288 um, 5.4 um       over the cells and the macros
                    pitch
M7     vertical     0.544 um, 21.6 um      joins M6 to M8, which both run horizontally
                    pitch
M7     vertical     0.544 um, 5.4 um       over each macro from its own edge, joining the
                    pitch                  macro's M6 straps to M8
M8     horizontal   1.6 um, 21.6 um        wide straps
                    pitch
M9     vertical     1.6 um, 21.6 um        wide straps, the block's supply pins
                    pitch
=====  ===========  =====================  =================================================

The via arrays above M6 use explicit cut pitches, 0.080 um on V6 and V7 and
0.114 um on V8, because the default arrays stand closer than the DRC deck
allows on these cuts. The M5 straps over a macro start from its own edge, so
that none runs over its pin edge. The M7 straps over each macro take its
current from M8 straight down, so that it does not cross the M6 straps from
the nearest core M7 strap. The core grid stops 1.8 um below each SRAM,
inside its 2 um halo, so that the M1 and M2 rails of the last row beneath it
get their vias to M5. The core M5 straps stand 10.8 um apart, because each
one stacks vias down to every rail of its net and so takes an M4 track in
every row. The rows drop at most 1 mV more than at 5.4 um. The SoC connects
the M9 straps from above.
Static IR drop is at most 3% of the supply on each rail (21 mV at the 0.7 V
nominal supply). The SRAMs are counted at 3 mW per fakeram_256x64 and 2 mW
per fakeram7_128x64, 16 mW in all, and the standard cells at the power of the
workload run. The macro figures are estimates.


14. Verification
================

14.1 Reference model
--------------------

A Python model comes before the RTL. It is written from this specification,
is bit-exact for every aligned sample and reproduces the loop latencies of
section 3, so it follows the loop trajectory bit for bit. Stalls never change
values, so the model needs no cycle timing beyond the advance order. The
model writes the test cases into tests/cases/, each with its configuration
writes, its fragments with descriptors and the expected aligned steps. The
format is described beside the cases.

14.2 Testbench
--------------

The top-level testbench is self-checking and written from this specification
and the interface document, not from the RTL. It compares every aligned
sample, first and last flag and tag with the model's expected steps. A run
whose fragments can be cut (overrun or reset) compares the outputs it gets as
a prefix. The runs together take under 40 seconds and are listed below.

==============  ===============================================================
Run             Content
==============  ===============================================================
workload        sustained back-to-back fragments with buffer wrap, prints
                ``FIGURE aligned_samples_per_cycle`` (per reader, steady part,
                expected 2.0) and gives the activity for power
idle            configuration only, then no traffic, for the idle power
split           split sectors with running start across a servo gap, every
                continuation starting from idle with the root gates shut
seeds           seed and restore starts, saves and read-back of saved states,
                then case nco_ends: FR of -4,096 and +4,096 at the fragment
                ends, running starts with offsets 1 and 2, and a fragment
                without steps
skew_ends       coarse skew at its limits, fine skew driven to both ends,
                padding at both fragment ends, then case split_skew: a
                split sector whose running start carries an odd skew
                integrator
overrun         full buffer and full queue, cut and dropped fragments
backpressure    descriptor handshake, one-slot rule, missing descriptors,
                pairing and framing errors, max_pairs
ahb             every register, holding registers, ERROR cases, reads during
                saves, arbitration with the sequencer
reset_core      one-cycle core resets in mid-traffic and during AHB accesses,
                descriptors presented again
reset_fabric    one-cycle fabric resets in mid-read, reads after the reset
first_cycle     a transfer on every port in the first cycle after each reset
busy_writes     writes to EQ0, EQ1, SLICER and GAINS inside busy
                on the split case, outputs bit-exact, refused flag and its
                interrupt, and writes taken at the first fabric edge after
                busy falls
==============  ===============================================================

The same runs check the gate-level netlists with the project's SRAM models.

14.3 Further checks
-------------------

The project's own scripts cover the following:

* a four-state reset simulation (Icarus) of the final netlist from power-up
  and after a scan shift sequence, in which a clock edge behind an unknown
  gate enable leaves its flops unknown, ``desc_ready``, ``aln_valid`` and the
  AHB response and interrupt hold their reset values from the first cycle of
  each reset, and no control output is unknown after it,
* a four-state simulation of fragments after core resets (after power-up,
  while idle, in mid-fragment and straight after a shift sequence), in which
  every ``aln_*`` output is known and equal to the model's from the first
  cycles allowed, of the final netlist and, in every CI run, of the RTL,
* the root gate rule of section 11.2, checked cycle by cycle in every
  testbench run on the RTL with the enables tapped at the gate cells, and
  shown to fail on the two linger mutants that the sign-off bench, which
  sees only the ports, cannot catch,
* a check that every clock net keeps the spacing rule of the clock tree in
  the final database,
* a scan shift simulation through every chain,
* the gated-flop share and the idle-to-sustained power ratio, from the idle
  and workload runs on the final netlist,
* clock skew, port-register spread and insertion delay,
* the floorplan and scan targets on the placed design,
* for release 1.2, a cycle-exact simulation of fal_regs alone in which every
  configuration write meets busy rising, falling, held and absent in its
  executing cycle, and core resets, clears and events beside it.

Everything else, including timing at every corner, port budgets, the power
grid, IR drop, DRC and LVS, is checked by the sign-off command against the
limits of this specification. Figures that rest on the typical-only SRAM
views are estimates.
