# Test vectors

Every folder here but `root_gates/`, `sram_gates/`, `sram_cases/` and `reset_x/` holds one test
case of the aligner, written by `model/make_cases.py` from the bit-exact model in
`model/fal_model.py`. `root_gates/` and `sram_gates/` hold the RTL mutations of the root clock
gates and of the SRAM macro clock gates that `checks/root_gates.py` must catch, `sram_cases/`
those that `checks/sram_cases.py` must fail on, and `reset_x/` the one that
`checks/reset_x.py --mutation` must fail on, all written by hand. The case files are generated and must
not be edited: run
`python3 model/make_cases.py` to write them again, and
`python3 model/fal_model.py tests/cases/NAME --trace` to print the stage registers of every
advance when a mismatch has to be located. Each case consists of three text files in
`$readmemh` format, with one hexadecimal word per line, every word zero-padded to its full width
and no comments or blank lines.

## 1. Read-back signal

The samples are a synthetic TDMR read-back of one track seen by two readers. Random bits pass
through a (1+D) partial-response target shaped by a band-limited pulse. Both readers sample the
same waveform with one common frequency offset, reader 1 later than reader 0 by a delay that sets
the skew, and each reader adds its own small noise. Samples are quantized to 8-bit two's
complement. Each case uses its own fixed seeds, so the files are reproduced exactly.

## 2. Configuration (config.hex)

The testbench performs these AHB writes, in file order, before it starts any traffic. Every write
is a 32-bit access (`hsize` = 2) to a word-aligned address.

| Line | Width | Content |
|---|---|---|
| 0 | 48 bits | count N of writes |
| 1..N | 48 bits | {address[15:0], data[31:0]} |

The writes set EQ0, EQ1, SLICER and GAINS, and load seed and state entries. A 64-bit entry is
always written low half first, then high half. The model assumes that these values are in place
for every fragment. A core reset returns the registers to their power-on values, so the testbench
must perform the writes of config.hex again after every core reset and before the first
descriptor that follows it.

## 3. Fragments (frags.hex)

The fragments are listed in the order in which they are streamed into the front-end ports.

| Line | Width | Content |
|---|---|---|
| 0 | 88 bits | count of fragments |
| header | 88 bits | {flags[7:0], gap[15:0], pairs[15:0], desc[47:0]} |
| pair | 88 bits | {72'b0, fe1_sample[15:0], fe0_sample[15:0]}, `pairs` lines after their header |

A fragment is streamed as `pairs` consecutive cycles, with both start flags in the cycle of the
first pair and both end flags in the cycle of the last pair. Before the fragment, the ports stay
idle for `gap` cycles with the start and end flags low, and the sample inputs may carry any data
there. The testbench presents the fragment's descriptor (`desc`) and starts the gap only after
the descriptor was accepted. It presents the next descriptor after the fragment's first pair.

The flags below change how a fragment is presented or checked.

| Bit | Meaning |
|---|---|
| 0 | No descriptor is presented. The fragment is dropped (STATUS.no_desc), gives no output and leaves the loop state untouched. |
| 1 | Only `fe0_start` is raised. The fragment is dropped (STATUS.pairing). Bit 0 is always set with it. |
| 2 | The loop state is the reset state when this fragment starts. The testbench applies a core reset before this fragment's first pair and writes config.hex again after it. |
| 3 | The outputs of this fragment may be cut short by an overrun or a core reset. The outputs received are compared as a prefix of the expected ones (see section 4). |

The core reset of a fragment with bit 2 falls after the last output of the previous fragment,
or anywhere within the previous fragment when that one carries bit 3. No fragment after a
possible cut depends on the cut fragment, because it starts from a seed, from a slot written by
config.hex or from the reset state.

A fragment longer than the `max_pairs` field of its descriptor is closed by the block after
`max_pairs` pairs (STATUS.framing), and the model aligns only those pairs.

## 4. Expected output (expect.hex)

| Line | Width | Content |
|---|---|---|
| 0 | 64 bits | count of steps |
| step | 64 bits | frag_index in bits 63:52, tag in 51:44, first in bit 41, last in bit 40, sample1 in 31:16, sample0 in 15:0, other bits zero |

There is one line per aligned step in output order, that is one line per cycle with `aln_valid`
asserted. `frag_index` counts the fragment headers of frags.hex from 0, including dropped
fragments, and `tag`, `first`, `last`, `sample1` and `sample0` are the values expected on
`aln_tag`, `aln_first`, `aln_last`, `aln_sample1` and `aln_sample0`. The number of lines of a
fragment is its step count, which follows the NCO and is not the number of pairs. Dropped
fragments have no lines, and neither has an accepted fragment whose first step already lies at
or past its end.

A fragment with flag bit 3 may deliver fewer steps than listed, or none. When it lists no step, an
accepted fragment and one dropped by an overrun look the same at the aligned port, so it may count
in either field of COUNT. When it is cut by a core reset, every step received matches. When it is
cut by an overrun, the fragment closes early and its last samples are read as padding, so the last
4 steps received and their `aln_last` are not compared. The overrun case keeps the coarse skew at
0 and the fine skew under 2 samples, which bounds the affected steps to these 4.

## 5. Cases

The cases below are written for the default window depth of rtl/fal.sv (DEPTH = 96). Every case
except reset_start and nco_ends sets its own loop gains (KP = 2, KI = 10, SKP = 5, SKI = 0) and
equalizer taps in config.hex, and the timing and skew loops lock on every fragment of more than a
few hundred steps while both readers carry samples. nco_ends sets the slicer threshold to 1,023,
so every symbol slices to 0 and the NCO steps at the seeded FR throughout. The config.hex of reset_start holds no writes, so the
registers keep their reset values and a fragment of that case can start in the first cycle after
a core reset. The small-signal fragments of skew_ends stay below the slicer threshold, so the timing
loop makes no correction there and the NCO steps at the seeded FR.

| Case | Fragments | Stream cycles | Content |
|---|---|---|---|
| workload | 6 | 12,363 | sustained traffic, 6 fragments of 2,048 pairs with gaps of 8 to 20 cycles, running starts from the reset state and one seed start |
| idle | 2 | 245 | configuration and two fragments of 4 pairs and 1 pair, for the idle-power run |
| split | 4 | 4,370 | two sectors, each split by a servo gap of 150 to 180 cycles, the first part saves to a slot and the second restores it |
| split_skew | 2 | 480 | one sector from a seed with an odd skew integrator, split by a servo gap of 160 cycles, so the running start of the second part carries IS bit 0, streamed after skew_ends in the same run |
| seeds | 5 | 3,225 | five zone seeds written over AHB (zones 0, 17, 64, 90, 127), coarse skew from -96 to 12 |
| skew_ends | 12 | 7,150 | fine skew held near both ends of its range, a seed beyond the range that loads saturated, a true skew beyond the range, so F rests on its limit, coarse skew of 511 and -512 from idle, FR near its limit, and three small-signal fragments in which output b of reader 0 reads every window entry through its sixth port |
| overrun | 56 | 1,432 | fragments of 6 to 47 pairs back to back with gap 0, all with flag bit 3, each starting from a seed |
| backpressure | 9 | 1,542 | fragments without descriptor (bit 0) and with an unpaired start (bits 0 and 1) among normal ones, and one fragment longer than its `max_pairs` |
| ahb | 6 | 1,920 | restores and saves on state slots 1 and 2 at every fragment |
| reset_core | 6 | 3,696 | two core resets, each after or within a fragment with bit 3 |
| reset_fabric | 5 | 2,420 | traffic with restore and save for fabric resets at any time, and one core reset |
| first_cycle | 7 | 2,886 | fragments of 2 to 64 pairs separated by 300 to 500 idle cycles |
| reset_start | 2 | 184 | a fragment of 24 pairs from the reset state, then one of 40 pairs that runs on from it |
| nco_ends | 10 | 14,119 | three fragments of 4,000 pairs at FR = -4,096, -4,096 and +4,096 (4,267, 4,267 and 3,765 steps), the second changed in its last 200 pairs only, then running starts at FR = +8,191 with start offsets 1 and 2 and a fragment of one pair that gives no step, and a second such fragment alone between 300 and 400 idle cycles |

In the ahb case, state slots 1 and 2 and seed zone 1 are in use. The testbench may read any
entry at any time, and may write any entry except these. Reads of slots 1 and 2 return either the
old or the new entry, depending on the order in which the access and the save meet.
