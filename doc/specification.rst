=========================
Pallene-RVS Specification
=========================

Release 1.4.2. The released layout and the square-outline derivative
``pallene_rvs_sq`` of the same netlist, built in run R49 (commit fb6b88b),
are signed off, the released layout at two speed grades, 1.125 GHz and
1.25 GHz (section 17), and the derivative at 1.125 GHz (section 18).
Release 1.4.1 (run R47, commit 13096dc) changed the RTL of the reset edges
and the commit handshake (section 15). Release 1.4 was the layout of run
R43 (commit 2f45032), byte for byte equal to release 1.3.1's. Release
1.3.1 was run R37 (commit 3776180), with release 1.3's function, outline and
pins; its SRAM wrappers hold the macros in scan shift (section 4.1). Release 1.3 was the layout of run R32 (commit 48aa02b).
Release 1.2.1 was the base layout of run R18 with the change of section 16
built by a metal-only ECO and signed off in run R24 (commit 29df8d2). Release
1.1 was the layout of run R15 (commit 04040e4) and release 1.0 the layout of
run R10 (commit 04732d0).

1. Design
=========

Pallene-RVS is the range-velocity solver of the lidar SoC. For every pixel it
receives the FFT peaks of three chirp slopes (A, B and C), tests each pairing of
a slope-A peak with a slope-B peak against the slope-C peaks, keeps the two best
pairings and reports their range and velocity. It serves the 64 receive channels
of the chip. The block is one flat ASAP7 hard macro, ``pallene_rvs``, of about
79,000 placed cells and seven SRAM macros, closed at 1.125 GHz (889 ps) and
1.25 GHz (800 ps) at SS.

Data flows from west to east. Each of the three ingress ports packs a pixel's
peaks into one 256-bit word of its slope's current bank. When all three slopes
have filled a frame of 64 pixels with the same frame tag, the pixel loader reads
the frame one pixel at a time and loads the three words into registers. The
broadcast stage computes the shared slope-A term and hands each of the L
hypothesis lanes a copy of the operands. The lanes do not stall, so the
latency from bank read to score is fixed. A best-two selector keeps the two
lowest scores of each pixel, the target solver converts them to range and
velocity, and a 128-word queue holds the results for the egress port. The
configuration is written over APB and reaches the core through a commit
handshake.

The ports, registers and data formats are given in the Pallene-RVS Interface.
What chip integration needs is given in the Pallene-RVS Integration Notes.

2. Algorithm
============

The computation below is bit exact. The reference model and the RTL follow it
bit for bit, and the testbench compares every output word.

2.1 Number formats
------------------

The operands have the formats below. The FFT length of 4,096 bins is 65,536 LSB
of a bin value, so a wrap modulo the FFT length keeps the low 16 bits.

.. table:: Table 1. Operand formats

   ================================  =====  ====================  ==========================
   Quantity                          Bits   Format                Range
   ================================  =====  ====================  ==========================
   bin f (f_A, f_B, f_C)             16     unsigned Q12.4        0 to 4095.9375 bins
   magnitude m                       12     unsigned              0 to 4095
   K_A, K_B, K_RA, K_RB, K_VA, K_VB  18     signed Q2.16          -2.0 to +1.9999847
   K_0                               16     Q12.4                 taken modulo 2^16
   DIST_WINDOW                       16     unsigned, bin LSB     0 to 4095.9375 bins
   WEIGHT W                          8      unsigned Q4.4         0 to 15.9375
   RANGE_MIN, RANGE_MAX              16     unsigned              0 to 65535
   VEL_MIN, VEL_MAX                  16     signed                -32768 to 32767
   ================================  =====  ====================  ==========================

A product of a coefficient and a bin is formed in full, as a 34-bit signed value
in units of 2^-20 bin. It is brought back to bin LSB by one rounding,

   rnd16(X) = floor((X + 2^15) / 2^16),

which rounds half up and is taken on the signed value (an arithmetic shift).

2.2 Prediction and unfolding
----------------------------

The predicted slope-C bin of a pairing is

   pred0 = (rnd16(K_A * f_A) + rnd16(K_B * f_B) + K_0) mod 2^16.

The B bin is unfolded by u FFT lengths, u = -1, 0 or +1, which adds 65,536u to
f_B. Because K_B * 65,536u is a multiple of 2^16, rnd16(K_B * (f_B + 65,536u))
equals rnd16(K_B * f_B) + u * K_B exactly, with K_B taken as its 18-bit integer
value. The three predictions are therefore

   pred(u) = (pred0 + u * K_B) mod 2^16.

Since only the low 16 bits of the rounded products are used, only the low 32
bits of each product are built. The term a_term = (rnd16(K_A * f_A) + K_0) mod
2^16 depends on the A peak alone and is computed once in the broadcast stage.

Nothing is saturated before the wrap. The slope-C peak is observed modulo the
FFT length, so the prediction must be formed modulo the same length, and a
clamped product changes the residue. For example, K_A = 1.5, K_B = -0.5, f_A =
3000 bins and f_B = 1000 bins predict 4000 bins. Clamping each product to the
bin range would give 4095.9375 bins and reject the true pairing. The identity
for pred(u) also holds only for the unclamped sum. Saturation is applied only
where a result is narrowed, which is in the weighted mismatch, the score, the
range and the velocity.

2.3 Distance and minimum
------------------------

For each u and each valid C slot k the wrapped distance is

   d(u,k) = min((pred(u) - f_Ck) mod 2^16, (f_Ck - pred(u)) mod 2^16),

a 16-bit value from 0 to 32768. The up to 24 candidates are reduced to the least
distance d_min and its index (u, k). Among equal distances the candidate with
the lowest order index urank * 8 + k wins, with urank = 0 for u = 0, 1 for u =
-1 and 2 for u = +1. Ties therefore go to u = 0, then u = -1, then u = +1, and
then to the lower k.

The order puts u = 0 first because a K_B of -2.0, -1.0, 0 or +1.0 makes u * K_B a
multiple of 2^16, so all three predictions are equal. The u = 0 hypothesis is
the physical one in ordinary use, and ranking another first would give every
such target the wrong range.

2.4 Score and rejection
-----------------------

A pairing is rejected when it does not exist (A slot or B slot invalid), when no
C slot is valid, or when d_min is greater than DIST_WINDOW. A d_min equal to the
window is accepted. For an accepted pairing, with k the chosen C slot, the score
is formed as follows.

.. table:: Table 2. Score arithmetic

   =====================================================  =====  ===========================
   Step                                                   Bits   Saturation
   =====================================================  =====  ===========================
   mm = \|m_A - m_B\| + \|m_A - m_C(k)\|                  13     none (0 to 8190)
   W * mm + 8                                             21     none
   wmm = min(65535, floor((W * mm + 8) / 16))             16     at 65535
   score = min(65535, d_min + wmm)                        16     at 65535
   =====================================================  =====  ===========================

The weighted mismatch wmm rounds half up. Because mm does not depend on the
distances, the eight weighted mismatches of a pairing are computed beside the
distances and carried with the candidates through the minimum.

2.5 Best two
------------

Among the accepted pairings of a pixel, the lowest score is rank 0 and the next
lowest is rank 1. Equal scores go to the lower pairing index n = 8a + b, where a
is the A slot and b the B slot. A rank without an accepted pairing is reported
with valid = 0, range 0, velocity 0, score 0xFFFF and u code 00.

From release 1.2 both words of a pixel carry a TIE flag. It is 1 when both
winners are valid (section 2.6) and their scores are equal, and 0 otherwise,
also for a pixel with fewer than two valid winners. The point-cloud packer is
then told that the winner was chosen by the lower pairing index alone. Two
valid winners can both score 0xFFFF, because the weighted mismatch and the sum
saturate (section 2.4) while a distance window of 32,768 or more accepts every
distance.

2.6 Conversion
--------------

Each winner is converted with its unfolded B bin f_B' = f_B + 65,536u, an
18-bit signed value. The sums are formed in full (36 bits) and are rounded once.

   R = clamp(rnd16(K_RA * f_A + K_RB * f_B'), 0, 65535)

   V = clamp(rnd16(K_VA * f_A + K_VB * f_B'), -32768, 32767)

The winner is reported valid when RANGE_MIN <= R <= RANGE_MAX and VEL_MIN <= V
<= VEL_MAX. A winner outside either window keeps its range, velocity and score,
with valid = 0. The 16-bit range takes the scale that the coefficients give it.

3. Lane count and throughput
============================

The lane count L is the sizing parameter (``LANES``, 4 to 6, chosen
as 4 below). A pixel takes P = ceil(64 / L) cycles (``PIXEL_CYCLES``). In
cycle t of the pixel, lane l handles pairing n = t * L + l, which joins A slot
a = n / 8 with B slot b = n mod 8. Lane cycles with n >= 64 are idle. The
chip's 64 channels need 64 Mpixels/s, which is P of 17 or less. The table below
gives the rate at 1.125 GHz and the channel count that it serves at 1 Mpixel/s
per channel.

.. table:: Table 3. Lane count and pixel rate

   ===  ==  ==================  ==============  ==========
   L    P   Idle lane cycles    Mpixels/s       Channels
   ===  ==  ==================  ==============  ==========
   3    22  2                   51.1            51
   4    16  0                   70.3            70
   5    13  1                   86.5            86
   6    11  2                   102.3           102
   ===  ==  ==================  ==============  ==========

L = 3 cannot serve 64 channels and is excluded. The sustained workload run of
the testbench measures the cycles per pixel, which must be 17.5 or fewer (64
Mpixels/s) at 1.125 GHz and 16.0 or fewer (78.0 Mpixels/s) at 1.25 GHz, so a
frame changeover may cost no cycle.

L is chosen from the first syntheses of L = 4, 5 and 6. Each synthesized cell
count is raised by an allowance for cells that appear only after synthesis, and
the L whose estimate comes nearest 50,000 placed cells is chosen. The first
placed run confirms the choice. The allowance is set out below.

.. table:: Table 4. Allowance for cells added after synthesis

   ===========================  ==============  ==========================================
   Cells                        Allowance       Basis
   ===========================  ==============  ==========================================
   scan hold buffers            about 2,000     hold on the scan paths in shift mode
   clock tree buffers           about 350       both clock trees
   SRAM input hold buffers      none            SRAM clocks about 60 ps early (section 10)
   total                        about 2,350
   ===========================  ==============  ==========================================

Without the early SRAM clock, the 1,657 SRAM inputs would need hold buffers, and
the cells added after synthesis would come to 6,600 to 10,600. That is about one
lane's worth and could change the choice between two values of L. The counts
below come from run R02, the three syntheses of commit 3755f3b at SS, and from
run R03, the first placed run.

.. table:: Table 5. Cell counts for the choice of L

   ===  ==================  =====================  =================
   L    Synthesized cells   Estimate (+2,350)      First placed run
   ===  ==================  =====================  =================
   4    63,911              66,261                 66,615 (R03)
   5    76,322              78,672                 not placed
   6    88,712              91,062                 not placed
   ===  ==================  =====================  =================

L = 4 is chosen. Its estimate lies nearest 50,000, and it is the smallest lane
count that serves 64 Mpixels/s. The count lies 33% over the 50,000 cells of the
first plan because each lane takes about 11,000 cells. A lane holds 24 wrapped
distances, a 24-to-1 minimum, eight weight products and five stages of
registers, and its flops are copied to keep every fanout within 16 sinks. The
specification's ceiling is 100,000 placed cells.

3.1 Planned size
----------------

The first plan's figure of about 50,000 placed cells was an estimate made
before any synthesis. The planned size is now taken from the L = 4 synthesis
and from the cells that the layout was seen to add, and is about 71,000 placed
cells. The allowance of Table 4 proved too small, because timing repair and the
scan enable tree were left out of it and hold repair took more buffers than
assumed. The basis is given in the table below, from the synthesis of the
frozen RTL and the routed layout of commit 8054b55.

.. table:: Table 6. Planned size at L = 4

   ===============================  ============  ============================================
   Cells                            Count         Basis
   ===============================  ============  ============================================
   synthesized netlist              63,479        L = 4 with the accept copies (63,911 in R02)
   hold buffers                     about 2,700   mostly on the scan paths, at SS and FF
   timing repair buffers            about 3,000   setup and slew repair in the layout
   scan enable tree                 about 460     buffers of scan_en in shift mode
   port buffers                     about 390     one at each signal port
   clock trees                      about 360     both clocks and the SRAM clock taps
   planned size                     about 71,000
   ===============================  ============  ============================================

4. Clocks, modes and resets
===========================

4.1 Clocks and modes
--------------------

The block has two clocks, which are asynchronous to each other.

.. table:: Table 7. Clocks

   ========  ==================  ==========================================
   Clock     Frequency           Use
   ========  ==================  ==========================================
   clk_core  1.25 GHz (800 ps),  everything except the APB register file
             1.125 GHz (889 ps)
   clk_apb   200 MHz (5 ns)      APB register file and commit request
   ========  ==================  ==========================================

The block is timed in two modes.

.. table:: Table 8. Modes

   ======  ==================  =======  =========
   Mode    Clocks              scan_en  test_mode
   ======  ==================  =======  =========
   func    both at speed       0        0
   shift   both at 100 MHz     1        1
   ======  ==================  =======  =========

Every register bank is clocked through an integrated clock gate behind a
wrapper, with its test enable on scan_en. The wrapper ORs the domain's
synchronized reset into the enable, because a synchronous reset cannot reach a
flop whose clock is stopped. Clock-domain crossings are limited to the commit
handshake and the status flags (section 5).

Each SRAM macro has a clock gate of its own inside its wrapper, enabled by the
macro's access enable (a read or a write). Its reset term is tied low, because
a macro holds nothing that a reset must clear. The configuration copies in the
broadcast and the lanes are clocked in the three cycles after a commit load
and during a core reset, and hold otherwise. The operand registers of the
broadcast and the lane stages load only for a pairing that exists (section 8).

In shift mode every gate is open, the macro gates included, so every macro's
clock pin sees every shift edge and stays timed in every mode. The wrapper
holds the macro deselected and unwritten while scan_en is 1: the macro's chip
enable is the access enable and the write enable is the wrapper's write
enable, each ANDed with scan_en inverted. The chains shift random values
through the wrappers' access registers, which before release 1.3.1 read and
wrote all seven macros at random on the shift edges. A macro now keeps every
word through the whole shift, and its read data output keeps its last value.
The hold sits on the enables rather than on the clock gate, so that the gate
keeps its single test enable on scan_en and the macros' clock pins are timed
in shift like every register's. The scan testbench preloads every word of
every macro, shifts every chain, and checks every word (section 14).

With test_mode = 1 and scan_en = 0 (capture) the gates and the enables follow
their functional values, so a macro works as in function: a capture cycle is
a real access of any macro whose enable the shifted state decodes as set, a
write of shifted data, or a read of the macro's contents into the loader or
egress registers. The pattern generator must take such a read as unknown
unless it loads the macros itself.

The shift power is estimated from the scan testbench's own activity. The
testbench shifts every chain on the final netlist, with the cells' Verilog
models and the project's macro models, and writes the activity of every net
as SAIF. The timing tool reads it with the TT Liberty views, the routed
layout's parasitics and both clocks at 100 MHz (10 ns), scan_en and
test_mode at 1, and reports power by group. The report charges a macro's
internal power at its scalar pins only, so the Liberty energy of each address
and data bit's toggles is added by the generator from each bit's activity.
The estimate rests on the macros' typical-only views. The figures come from
``make shift-power``, on release 1.3's layout rebuilt from its commit
017833e (run R39) and on release 1.3.1's layout (run R37).

.. table:: Table 9. Power in scan shift at 100 MHz, TT (estimate)

   ===============================  ===========  ==========
   Part                             Before (mW)  After (mW)
   ===============================  ===========  ==========
   flops                            3.23         3.22
   clock tree and gates             1.09         0.99
   combinational logic              3.07         3.04
   SRAM macros, 7                   2.79         2.79
   SRAM address and data pins       0.98         0.98
   total                            11.16        11.01
   ===============================  ===========  ==========

Both runs annotate every pin of the netlist from the shift (9.67 us of
activity, all 17 chains shifted for as long as the longest). The estimate
barely moves, because the macros' Liberty views charge 2.69 pJ at the clock
pin on every edge whether or not the macro is selected, and the address and
data pins still toggle with the shifted registers; only the chip and write
enables stop toggling. The other rows differ with the two layouts (R39 was
laid out at 6 threads from release 1.3's netlist). What
the views do not state is the energy of an access to the array. In release
1.3's run, shift rewrote 59 to 64 of each bank's 64 words and 126 of the
queue's 128; release 1.3.1's shift selects no macro, so that energy is zero
in shift. Leakage at TT is 1.1 mW of each total.

4.2 Resets
----------

Each reset pin (``rst_core_n``, ``rst_apb_n``) is asynchronous and active low.
It passes through a two-stage synchronizer clocked by its domain's clock, and
the synchronized reset is active high inside the block. Every other flop has a
synchronous reset, or none where it is a datapath register qualified by a valid
bit that is reset. ASAP7's scan flops have no asynchronous reset. In test_mode
the synchronizer is bypassed and the inverted pin drives the internal reset
directly. The synchronizer flops are not scanned.

A reset must be held for at least 8 cycles of its domain's clock with that clock
running. The internal reset follows the pin by at most 3 rising edges of the
clock in each direction. One cycle of internal reset clears every flop that has
a reset, because each clock gate opens during reset. The APB reset must also be held with
clk_core running, so that the core sees the commit request fall and finishes
its side of the handshake within a few clk_core cycles, long before the APB
side leaves reset. A commit write in the first access after an APB reset
therefore finds the handshake idle.

The internal reset first acts at the third rising edge after the pin falls,
or at the fourth when the first synchronizer stage resolves late. From that
edge, that edge included, until the pin rises, the ports of the domain in reset
accept nothing. TREADY and PREADY are each the AND of the port's own flop and
the inverted second synchronizer stage, so they are already 0 at that edge. The
values below hold from the edge after it. An APB access whose access phase is
held by PREADY = 0 ends after the reset with PSLVERR = 1 and no effect, because
its setup phase came before the reset.

.. table:: Table 10. Ports while a domain is in reset

   ======  =================================================================
   Domain  Ports
   ======  =================================================================
   core    s_axis_a/b/c_tready = 0, m_axis_tvalid = 0
   APB     apb_pready = 0, apb_pslverr = 0, apb_prdata = 0
   ======  =================================================================

Traffic may start as soon as TREADY or PREADY returns to 1. A reset of one
domain alone has the outcomes below.

.. table:: Table 11. Outcome of each reset

   ===========  ================================================================
   Reset        Outcome
   ===========  ================================================================
   core alone   Bank states, pointers, pixels in flight and queue pointers are
                cleared, so queued results are lost and an offered egress word
                is withdrawn. The shadow registers reset to 0, so ENABLE = 0 and
                no frame is solved until the core holds a committed set. Sticky
                flags and the acknowledge clear. Each slope has no frame open
                and drops beats until a frame start. SRAM contents are kept but
                are not read before they are written. The APB domain keeps
                running.
   APB alone    The visible registers, the request, PREADY and PRDATA reset. The
                transfer set and the core are untouched, so the core keeps
                solving with its shadow values. FLAGS and STATUS show the
                core's values again within 3 clk_apb cycles after the reset.
   both         Each domain resets as if alone. The handshake ends idle, the
                shadows hold reset values and the transfer set is not loaded.
                The order in which the two pins are released does not matter.
   ===========  ================================================================

5. Configuration commit
=======================

Software writes the visible (RW) registers over APB. They take effect only
through a commit, which copies them into the core's shadow registers in one
cycle between frames, so every pixel of a frame is solved with one
configuration. The commit is a four-phase handshake of two levels, req in the
APB domain and ack in the core, each crossing through a two-stage synchronizer.

1. The APB side is idle when req = 0 and the synchronized ack is 0. STATUS.BUSY
   is the OR of the two.
2. A COMMIT write while idle copies every visible register, and CLEAR_FLAGS,
   into the transfer set and sets req = 1.
3. When the core sees req = 1 with ack = 0, the commit hold applies. The loader
   finishes a frame that has already been granted and admits no pixel of a new
   frame. Once no pixel is in flight and no frame is being read, all shadow
   registers load from the transfer set in one cycle, the sticky flags clear if
   CLEAR_FLAGS was set, and ack = 1.
4. When the APB side sees ack = 1, req returns to 0. When the core sees req =
   0, ack returns to 0.

A pixel is in flight from its admission until both of its result words are
written into the queue. The transfer set has no reset, and its clock gate has no
reset term. It is written only by an accepted commit write (and shifts with
scan_en), so it is stable from req rising until the handshake is idle again and
may cross to the core without a synchronizer.

An APB reset alone clears req. The core then either has loaded the whole
committed set (its ack was given, or is given in the two or three cycles before
it sees req fall) or keeps its old set. It never holds a mix of the two.

A core reset alone resets the shadows and ack. Until the APB side's first
reset, req holds its power-up value, which the core cannot tell from a commit.
After its reset the core therefore loads only a req that rises after it has
seen req = 0. A req that is already 1 when the core leaves reset is answered
with ack = 1 after 31 clk_core cycles, without a load, so the handshake ends
idle and the core keeps reset values. This takes a commit that was open at the
core reset, or written during it, and a req left at 1 from power-up. The wait
outlasts the three clk_apb edges in which an APB reset that overlaps the core
reset clears req, and the two clk_core edges of the request synchronizer (at
most 17 ns), so that a commit written after that APB reset is loaded. The core
holds the reset values or one whole committed set, and software reads
STATUS.CORE_ENABLE after a core reset and commits again when it is 0.

The status flags are sticky levels in the core. Each bit crosses to the APB
domain through a two-stage synchronizer of its own.

6. Frame control
================

Each of the six banks is EMPTY, FILLING or FULL, and carries a 4-bit frame tag
once it has been opened. The tag is the frame count modulo 16 that the source
sends with each frame start. Each slope has a write pointer for its ingress and
a read pointer for the solver. Both start at bank 0 after a core reset, with
every bank EMPTY. An ingress opens only an EMPTY bank and the loader reads only
FULL banks, so the ingress and the solver do not meet on one bank.

When the three banks under the read pointers are all FULL, frame control acts as
follows.

1. If the three tags are equal, ENABLE = 1 in the shadow and no commit hold is
   active, the frame is granted to the loader. After the loader has read all 64
   pixels, the three banks become EMPTY and the read pointers toggle.
2. If the tags differ, tag t_i is older than t_j when (t_j - t_i) mod 16 lies
   in 1 to 7. Each bank whose tag is older than another of the three is
   discarded, which makes it EMPTY and toggles its read pointer. If no tag is
   older than another but they are not all equal (differences of 8), all three
   are discarded. Each discard sets TAG_MISMATCH. No pixel of a discarded bank is
   solved.
3. If the tags are equal but ENABLE = 0 or a commit hold is active, the frame
   waits.

Without tags, one missed frame start would pair slopes from different frames
for good. For example, if slope A misses the frame start of frame 5, it fills
its next bank with frame 6 while B and C fill frame 5. Rule 2 discards B5 and
C5, and the next frame is solved as A6, B6 and C6. The same rule realigns the
slopes after a spurious frame start or a core reset that leaves them in
different frames. Tags realign slopes up to 7 frames apart. At 8 frames apart
every round discards all three banks, and slopes a multiple of 16 frames apart
are paired without TAG_MISMATCH. A frame held back by ENABLE = 0 keeps its banks, so a slope
whose two banks are FULL stops taking beats at its next frame start.

7. Memories
===========

The seven macros are the kit's fakeram7 views. Each has one read-write port, a
218 ps access time, a typical timing view only and all pins on one vertical edge
on M4.

.. table:: Table 12. SRAM macros

   ===============  =====  ===============  =========================================
   Macro            Count  Size (um)        Use
   ===============  =====  ===============  =========================================
   fakeram7_64x256  6      33.25 x 46.80    banks A0, A1, B0, B1, C0, C1, one pixel
                                            per word
   fakeram7_128x64  1      16.72 x 21.60    egress result queue, one word per result
   ===============  =====  ===============  =========================================

The macro area is 9,698 um2. A bank word holds one pixel of one slope, laid out
as below.

.. table:: Table 13. Bank word

   ===============  ==========================================================
   Bits             Content
   ===============  ==========================================================
   [28k+15:28k]     bin of slot k (k = 0 to 7)
   [28k+27:28k+16]  magnitude of slot k
   [231:224]        valid mask, bit 224 + k for slot k, filled from bit 224
   [255:232]        zero
   ===============  ==========================================================

A bank can be written in every cycle, because a
pixel of one or two peaks is one beat. The macro has no write mask, so each word
is written whole from a double-buffered packing register. A bank is read once
per pixel, at most once every P cycles. Frame control keeps the ingress and the
loader on different banks of a pair, so one port is enough. The queue is
written twice per pixel by the target solver, which has the port whenever it
writes, and is read into a two-word output skid buffer in the other cycles.

A macro's clock passes its gate only in the cycles in which the macro is read
or written, and in scan shift, where the macro is held deselected and
unwritten (section 4.1). The access counts are given below for a frame of 64
pixels. A frame that closes early is padded to 64 words, and each padding word
is a write. Counted from a core reset, a bank is written once for each pixel
of a frame that it takes and once for each padding word, so 64 times for each
closed frame, and read once for each pixel of a frame granted from it. A
discarded frame is written but never read. The queue writes and reads each
result word exactly once. In function every clock edge that passes a macro's
gate is a read or a write.

.. table:: Table 14. Access counts per frame

   ===============  ======  =====  ==============================================
   Macro            Writes  Reads  Clock edges
   ===============  ======  =====  ==============================================
   bank             64      64     128 for each frame that the bank holds
   queue            128     128    256, two writes and two reads per pixel
   ===============  ======  =====  ==============================================

The macros sit behind wrappers, and the project keeps simulation models of
both, written from their Liberty pins. The models count each macro's clock
edges, reads and writes, which the testbench compares with these counts
(section 14). In capture (test_mode = 1, scan_en = 0) a macro works as in
function.

8. Pipeline
===========

The pipeline is cut by delay rather than by function. The table below gives
the cut, counted from the bank read of a pixel's first pairing.

.. table:: Table 15. Pipeline from bank read to score

   =====  =========  ========  ===========================================================
   Cycle  Unit       Stage     Work
   =====  =========  ========  ===========================================================
   0      loader     read      bank address and chip enable at the three active banks
   1      loader     load      SRAM access (218 ps plus 10% derate), bank select, pixel
                               load registers
   2      broadcast  A select  A peak of each lane's next pairing, K_A partial products
   3      broadcast  A term    a_term wrapped to 16 bits, B peaks and \|m_A - m_B\| into
                               per-lane copies
   4      lane       multiply  radix-4 digits of f_B, two half products of K_B * f_B
                               with the rounding term and the A term
   5      lane       predict   product sum, three predictions, 24 wrapped distances,
                               eight mismatches
   6      lane       reduce    minimum of 24 to 6 with index, eight weighted mismatches
   7      lane       select    minimum of 6 to 2, each with its weighted mismatch
   8      lane       score     minimum of 2 to 1, add, saturation, window test, into
                               the score register at the selector input
   =====  =========  ========  ===========================================================

The lane inputs are valid in cycle 4, and the score register is captured at the
end of cycle 8. The read-to-score latency is therefore 9 cycles against the
specification's limit of 14. The read
for a pixel is issued a fixed number of cycles before its first pairing, so the
latency holds whatever the stalls. The shared A term needs one multiplier at L =
4, where every lane of a cycle has the same A peak, and two at L = 5 or 6.

Every operand is registered in step with the stage that uses it. A lane's copy
of the C peaks is loaded when the pixel's first pairing enters the predict stage
and is held for P cycles, and the C magnitudes travel as weighted mismatches
with the candidates. The last pairings of a pixel therefore do not see the next
pixel's peaks when pixels run back to back. Pixels are admitted at most one
every P cycles, and only when the queue has room for the two results of the
pixel and of every pixel in flight. A credit counter starts at 128 queue words,
falls by 2 at each admission and rises by 1 for each word read from the queue
into the egress output stage.

The loader reads pixel p of the granted frame from the three banks under the
read pointers in one cycle (address p) and captures the three words in the
pixel load registers in the next. The lane's latency from its input registers
to the score register is the package constant ``LANE_LATENCY`` (5), and the
selector recovers the pairing index of a result from its cycle within the pixel.

A lane stage is a register-to-register stage whose capture registers lie in a
lane, up to the score register. After routing, each lane stage's worst delay
must lie within 15% of the period of the slowest lane stage's, 120 ps at the
1.25 GHz grade (section 17), and 133 ps at 1.125 GHz, where the stages were
first filled to a band of about 740 to 860 ps at SS. The lane is
synthesized and placed alone before the other units, and its cut is moved until
every stage lies in the band. In lane trial R01 the five stages were placed at
742 to 787 ps at SS. The lane stages and their capture registers are given in
the table below.

.. table:: Table 16. Lane stages and capture registers

   =====  ========  ==============  =================
   Cycle  Stage     Captured at     Capture registers
   =====  ========  ==============  =================
   4      multiply  end of cycle 4  mul_*_q
   5      predict   end of cycle 5  pred_*_q
   6      reduce    end of cycle 6  red_*_q
   7      select    end of cycle 7  sel_*_q
   8      score     end of cycle 8  score_*_q
   =====  ========  ==============  =================

No flop in the lanes or the broadcast may drive more than 16 sinks after
routing, counted through repeaters and including a scan-in pin. A lane or
broadcast flop with more than 15 sinks in the synthesized netlist is replicated
in the RTL. This covers the C peaks, the A terms, the coefficient copies, the lane valids, the
pairing counters and the candidate indices. The copy counts are set from placed
fanout and kept through synthesis. The lane copies of the C peaks (copy_c_*_q)
load once per pixel through a clock gate, and the configuration copies
(config_*_q) load only in the three cycles after a commit load and during a
core reset.

The operand registers of a pairing load only when the pairing exists, that is
when its A slot and its B slot both hold a peak. The broadcast's per-lane
operand registers and the data registers of each lane stage sit behind a
clock gate whose enable is the active and pairing bits of the stage before.
The active, first, last and pairing bits and the accept copies are clocked in
every cycle. A pairing that does not exist is never accepted, so the stale
operands behind a closed gate are never read. At the workload of the
sustained testbench run, a lane holds an existing pairing in about 37% of the
cycles.

.. table:: Table 17. Clock gates of the operand registers

   ==============================  ==========================  ============================
   Registers                       Gate                        Enable
   ==============================  ==========================  ============================
   broadcast per-lane operands     ``u_operand_gate``          active_1_q & pair_1_q
   (a_term_2_q, a_bin_2_q,
   b_bin_2_q, mag_a_2_q,
   mis_ab_2_q)
   mul_*_q data                    ``u_multiply_gate``         in_active & in_pair
   pred_*_q data                   ``u_predict_gate``          mul_active_q & mul_pair_q
   red_*_q data                    ``u_reduce_gate``           pred_active_q & pred_pair_q
   sel_*_q data                    ``u_select_gate``           red_active_q & red_pair_q
   score value, u and bins         ``u_score_gate``            sel_active_q & sel_pair_q
   ==============================  ==========================  ============================

Each gate therefore passes one clock edge for every existing pairing that the
lane holds in the stage before, and one in every cycle of a core reset. Over
a pixel whose slopes A and B hold n_A and n_B peaks, the four lanes together
pass n_A x n_B edges at each of these gates.

A lane that leads a pair at the selector's first merge (lanes 0 and 2 at L = 4)
holds its accept bit in ``ACCEPT_COPIES`` (6) copies of ``score_accept_q``.
Copy 0 feeds the compare and the valid bits of the merged pair, and each other
copy gates one group of up to 10 of the candidate's 50 score, u and bin bits,
where the lane's candidate ranks second. The other lanes hold one copy. The
aim is at most 14 sinks a flop after routing, so that routing repair cannot
push one over the limit.

9. Floorplan
============

9.1 Outline
-----------

The outline is a rectangle 3:2 wide, sized for a starting utilization of 54%.
Utilization is the standard-cell area after scan replacement plus the macro
area, over the core area. The first plan assumed 6,500 um2 of cells, which with
9,698 um2 of macros gave a core of about 212 x 141 um. The scan-replaced
floorplan of the chosen lane count holds 10,343.3 um2 of cells, and the outline
was sized again from it. The outline below was first built by run R08 (commit
20ef7a5) and is frozen with the RTL (section 15). Since then the floorplan
builds these dimensions as given and no longer sizes the core from the
netlist. The RTL changes after the freeze brought the scan-replaced cells to
10,201.9 um2 (commit 04732d0), which starts the frozen core at 53.6%.

.. table:: Table 18. Outline

   ======================  =================================================
   Item                    Value
   ======================  =================================================
   die                     238.140 x 159.570 um, 3:2 within 0.6%
   core box                (1.08, 1.08) to (237.06, 158.49) um
   core area               37,145.6 um2
   cells after scan        10,343.3 um2 (run R08), 10,201.9 um2 (commit 04732d0)
   macros                  9,697.8 um2
   starting utilization    53.95% (run R08), 53.6% (commit 04732d0)
   ======================  =================================================

9.2 Regions and macros
----------------------

The floorplan follows the data flow. The regions from west to east are given
below, with approximate widths.

.. table:: Table 19. Floorplan regions from west to east

   ==================================  ==========  ===============================================
   Region                              Width (um)  Content
   ==================================  ==========  ===============================================
   ingress strip                       16          port registers within 10 um of their pins, A
                                                   to the north, then B, then C
   bank column A and channel           45.25       banks A0 and A1 stacked, mirrored (MY) so the
                                                   pins face east into a 12 um channel with the
                                                   packer, write port and read mux
   bank column B and channel           45.25       as column A
   bank column C and channel           45.25       as column A
   lane field                          about 64    pixel load and broadcast registers at the
                                                   west, then L lanes as horizontal strips
                                                   flowing west to east, selector at their east
                                                   ends
   east strip                          about 19    target solver and egress, queue macro in the
                                                   north-east corner with its pins facing west
   ==================================  ==========  ===============================================

The bank columns stand at x = 17.28, 62.53 and 107.78 um, each with its two
banks stacked against the north edge. The APB register file, the configuration
shadow and the reset synchronizers lie in the strip along the south edge under
the banks. Every macro has a halo of 2.16 um east and west and 1.08 um north
and south, which keeps rows off its edges. The channels leave room for hold
buffers on the SRAM inputs, should any be needed. Macros and pins are placed by script from the data flow, on the
manufacturing grid, and the scripts find every object by query.

The pins are placed by edge. The 228 ingress pins are on the west edge, A to the
north, and the 67 egress pins on the east edge, both on M4. The 125 APB, clock,
reset and test pins are on the south edge on M5, with the clock pins near the
register centroid.

9.3 Scan chains
---------------

The scan chains are stitched after the first global placement. The block has
13,794 scan flops in the chains below, the 72 spare flops among them (run R49,
with the weight copies of section 17.3 and the commit handshake's flag of
release 1.4.1). The 36 synchronizer flops are left
out.

.. table:: Table 20. Scan chains

   ======  ========  ================
   Chains  Clock     Flops per chain
   ======  ========  ================
   0-15    clk_core  833 or 834
   16      clk_apb   462
   ======  ========  ================

The chains are balanced within one flop inside each clock domain. The APB chain
is shorter than the core chains and cannot be balanced with them without mixing
clock domains in a chain, which would need lockup latches. The specification's
balance across all 17 chains is therefore not met and is an open item.

9.4 Spare cells
---------------

The layout carries groups of spare cells, so that a change of function after
tape-out can be built by a change of the metal masks alone. The changes that a
block of this kind meets are small: a status or flag bit, a compare, an enable
term or a mux select, a decode of an address or state, a polarity fix and, now
and then, a register stage. Each group is sized for one such change.

.. table:: Table 21. Spare cell group

   ==============  =====  ========================================================
   Cell            Count  Use
   ==============  =====  ========================================================
   INVx2           2      polarity, and a small buffer
   NAND2x1         2      any two-input function, with the inverters
   NOR2x1          2      any two-input function, with the inverters
   NAND3x1         1      three-input decode of an address or state
   NOR3x1          1      three-input decode of an address or state
   AOI21x1         1      an enable or hold term ahead of a register
   OAI21x1         1      an enable or hold term ahead of a register
   AOI22x1         1      2:1 select with its select decoded, inverted output
   AO22x1          1      2:1 select with its select decoded (the kit has no mux cell)
   XOR2x1          1      compare, parity or polarity of a flag
   XNOR2x1         1      compare, parity or polarity of a flag
   BUFx4           1      a long new net, or a slow one
   SDFHx1          1      one state bit or pipeline stage
   TIELOx1         1      ties the group's inputs low
   ==============  =====  ========================================================

The gates are LVT, the flavour that most of the design's fast paths use. Their
inputs are tied to the group's tie cell and their outputs are open. The gates
and the tie cell are marked dont_touch, so that no repair resizes, moves or
removes them. The flop is left free, because the clock tree builder must
connect it. It sits on the ungated core clock tree and in a scan chain, with
its D input tied low. A used spare flop is then clocked and tested without any
change to the tree or to the chains, and its new D input needs only metal. It
has no clock gate, so a register that must hold takes an enable term from the
group's AOI21, OAI21 or AO22. The 72 spare flops cost their share of the clock
power (section 12).

The groups are spread by region in proportion to the region's registers, one
group for every 250 registers in the lane and broadcast datapath and for every
150 in the control regions, where most changes are expected.

.. table:: Table 22. Spare groups by region

   =================================  =========  ======  ================
   Region (registers)                 Registers  Groups  Spacing (um)
   =================================  =========  ======  ================
   lane 0                             1,848      8       23.2
   lane 1                             1,832      8       24.7
   lane 2                             1,837      8       24.8
   lane 3                             1,832      8       23.8
   broadcast                          1,827      8       35.0
   selector, solver and egress        1,158      8       20.6
   ingress, loader and frame control  2,702      19      20.2
   APB and configuration              721        5       32.7
   total                                         72
   =================================  =========  ======  ================

The 72 groups hold 1,152 spare cells and 72 tie cells, 1.55% of the 79,034
placed cells of release 1.3.1's layout (run R37). A flow step after global placement finds each
region's registers by name, clusters them into the region's group count, and
places each group at a cluster's centre, where the region's logic actually
lies. The spacing is the mean distance from a group to the nearest other group
of its region. Detailed placement then legalizes the groups with the rest. The
spare flops join the scan chains, which hold 13,794 flops (section 9.3). The
registers and spacings above are those of run R37.

10. Clocking
============

clk_core enters on the south edge and is built as one tree to the registers, the
clock gates and the macros. Each macro's clock gate stands beside the macro's
clock pin, with a buffer between them, and is fed from the register tree by a
tap buffer. The macros' clock pins are clocked about 60 ps ahead
of the channel registers that drive them. The macro inputs have a 50 ps hold
requirement, 55 ps with the derate, on 1,657 inputs (264 on each bank and 73 on
the queue). The early clock covers it without hold buffers. It costs 60 ps on
the register-to-macro paths, which are short channel paths, and adds 60 ps to
the read path, whose margin is large. The port registers are clocked near the
tree's mean arrival, because their skew counts against the port budgets.
clk_apb drives the small APB register file along the south edge.

The tree is balanced on estimated wires, and after routing a clock net can
extract above its estimate while most extract below it. The ECO stage on the
routed database therefore reads the register arrivals on the extracted
layout and swaps the clock buffers above the latest registers to a faster
threshold voltage, in place, until the skew at SS is within 34 ps. That
leaves room for sign-off's extraction, which has read the skew up to 3.4 ps
above the layout's.

11. Power grid
==============

The grid uses M1 and M2 rails along the cell rows, M5 and M6 straps at a 5.4 um
pitch, M7 straps at 10.8 um, and M8 and M9 straps 1.6 um wide, which form the
block's supply pins. Each bank gets a grid of M5 straps across its M4 supply
pins. Signals route on M1 to M7 only. The
static drop is analysed with feed points that model the SoC's bumps. VDD and VSS
bumps each lie on a 50 um pitch, the two rails offset by 25 um, and each bump is
a 16 um square on the M9 straps beneath it.

12. Budgets
===========

The budgets below are derived from the targets and the kit's figures. The usable
logic per register-to-register stage is

   (889 - 27 - 24 - 8) / 1.05 - 73 = 717 ps, taken as 715 ps,

with 27 ps setup uncertainty, 24 ps setup and 73 ps clock-to-Q of the scan flop
(SDFHx1), 8 ps for clock variation and a 5% derate. The port and memory paths
have the budgets below.

.. table:: Table 23. Path budgets

   ============================  ====================================  ==========  ===========
   Path                          Period less delays                    Left (ps)   Derated (ps)
   ============================  ====================================  ==========  ===========
   ingress pin to first flop     889 - 578 - 27 uncertainty - 24       260         248
                                 setup
   ingress flop to TREADY pin    889 - 578 - 27 - 73 clock-to-Q        211         201
                                 (one AND gate from release 1.4.1)
   egress TREADY pin to load     889 - 400 - 27 - 24                   438         417
   enables (buffer tree)
   egress flop to pin            889 - 400 - 27 - 73                   389         370
   APB pin to flop               5000 - 2500 - 27 - 24                 2,449       2,332
   SRAM read to load register    889 + 60 early clock - 27 - 24 - 8    650         619
                                 - 240 access with 10% derate
   ============================  ====================================  ==========  ===========

Hold is repaired to more than the specification's zero. In chip-level flat
timing, hold inside a block has been seen 4 to 6 ps worse than in the block
alone, so the block must leave at least 6 ps of hold at SS and FF, in both
modes, after sign-off extraction. The layout repairs hold to 5 ps after the
clock tree and to 10 ps on global routes. Detailed routing then takes up to
6 ps of it at FF, mostly on scan paths from one flop's output to the next
flop's scan input. An ECO stage on the routed database therefore times the
extracted layout at SS and FF in both modes and repairs hold to 12 ps, since
sign-off has read up to 3.4 ps less than the layout's own extraction.

The skew of the port registers against the clock's mean arrival also comes out
of the port figures. With about 30 ps of skew, the ingress input path keeps
about 215 ps for wire and gates from the pin to the first flop. The SRAM read
path has its margin for up to 100 um of wire and the bank select.

Power is given below at the typical corner, with the activity of the
sustained workload run. The estimate was made before design. The measured
figures come from the whole sign-off runs of release 1.0 (R10) and release 1.1
(R15). Sign-off adds the specification's estimate of 3.5 mW per bank and 2 mW
for the queue to the power of the macros' Liberty models, which charge every
clock edge at the clock pin. These models exist for the typical corner only, so
the measured figures are also estimates. The clock gates of sections 7 and 8
make up the difference between the two releases (Power Record, section 3).

.. table:: Table 24. Power at TT

   =========================  ==============  =========  =========
   Part                       Estimate (mW)   1.0 (mW)   1.1 (mW)
   =========================  ==============  =========  =========
   logic                      about 25        36.7       18.8
   SRAM macros, Liberty       --              22.1       2.6
   SRAM macros, estimate      23              23.0       23.0
   total                      about 48        81.9       44.4
   =========================  ==============  =========  =========

Release 1.1 must stay at or below 65.0 mW on the same workload. The logic
still exceeds its estimate because it is larger than planned (section 3). The
measured total of release 1.1 is about 1.2 W/mm2 of core.

The static drop is held within 3% per rail, which is 21 mV at 0.7 V, measured
from the modelled bumps. This is the block's whole share of the drop.

13. Targets
===========

The specification's limits are listed below. No limit is relaxed, and every
timing exception carries a written reason.

.. table:: Table 25. Targets

   ==============================  ========================================================
   Target                          Limit
   ==============================  ========================================================
   core clock                      1.125 GHz (889 ps) and 1.25 GHz (800 ps) at SS, 0.63 V,
                                   100 C, one layout signed off at both (section 17)
   hold                            met at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   clock uncertainty               27 ps setup, 8 ps hold
   on-chip variation               5% derate, 10% on macros with a typical view only
   APB clock                       200 MHz, asynchronous to clk_core
   ingress port delay              65% of the period, input and output: 578 ps at
                                   1.125 GHz, 520 ps at 1.25 GHz
   egress port delay               45% of the period, input and output: 400 ps at
                                   1.125 GHz, 360 ps at 1.25 GHz
   APB port delay                  2,500 ps input and output
   shift-mode port delay           4.0 ns input and output on every port (40% of 10 ns)
   scan port delay in func mode    400 ps input and output on scan_in and scan_out
   port driver and load            BUFx2 driver, 10 fF load
   scan                            shift at 100 MHz, 17 chains balanced within one flop
   threshold voltage               SLVT at most 35% of cells, LVT unrestricted
   read-to-score latency           at most 14 cycles, fixed
   lane and broadcast fanout       at most 16 sinks per flop after routing
   lane stage balance              every lane stage within 15% of the period of the
                                   slowest lane stage, after routing (120 ps at 800 ps)
   throughput                      at least 64 Mpixels/s at 1.125 GHz (17.5 cycles per
                                   pixel or fewer), at least 78.0 Mpixels/s at 1.25 GHz
                                   (16 cycles per pixel or fewer)
   static IR drop                  3% per rail
   power at TT                     at most 65.0 mW on the sustained workload, at 1.25 GHz
   layers                          signals on M1 to M7, M8 and M9 for power
   outline                         3:2, 54% starting utilization, frozen with the RTL at
                                   238.140 x 159.570 um; pins and their order as release
                                   1.2.1's LEF
   placed cells                    at most 100,000
   spare cells                     1% to 2% of the placed cells, on the frozen outline
   ==============================  ========================================================

The sign-off command judges timing in both modes, the drop, the layout and the
testbench. Short scripts of the project check the stage balance, the flop fanout,
the read-to-score latency, the starting utilization, the SLVT share and the scan
shift through every chain.

14. Verification
================

The reference model implements section 2 bit for bit and comes before the RTL.
The self-checking testbench is written from this specification and the
Pallene-RVS Interface by an engineer other than the RTL's author. It runs in the
simulator with clock periods of 0.800 ns (clk_core) and 5.0 ns (clk_apb), and
every run has a watchdog, ends with BENCH PASS and checks every output word
against the model. AXI4-Stream protocol assertions watch the three ingress ports
and the egress port in every run. There are at most 12 runs, which together take
under 40 s. They are listed below.

.. table:: Table 26. Testbench runs

   ======================  ==================================================================
   Plusargs                Covers
   ======================  ==================================================================
   +test=directed          arithmetic corner cases: negative coefficients, coefficients above
                           1 and at -2^17, bins at 0 and 4095.9375, u = -1 and +1, and the
                           tie order with an integer K_B; from release 1.2 a frame of TIE
                           cases: equal valid scores in the first and last pixel, valid
                           scores that differ in exactly one bit for each of the 16 bits,
                           equal scores with either or both ranks outside the range window,
                           a valid 0xFFFF beside no winner, an invalid 0xFFFF and a valid
                           0xFFFF, and no winner
   +test=back_to_back      full frames of back-to-back 8-peak pixels with distinct peaks in
                           every pixel
   +test=workload          sustained traffic over at least 4 frames in steady state, printing
                           FIGURE cycles_per_pixel, and the activity for power
   +test=backpressure      egress TREADY toggling every cycle, then low for 10,000 cycles and
                           released; from release 1.2 the TIE frame four times, with
                           TREADY toggling and then low for 5,000 cycles between the two
                           words of a tied pixel; from release 1.2.1 every run checks
                           that rank 1's word is offered in the cycle after rank 0's
                           transfer and that no word is transferred twice
   +test=commit            commits in mid-traffic and during a backlog of back-to-back frames,
                           with COMMIT, register and STATUS accesses across the load
   +test=apb_reset_commit  an APB reset in each cycle of the commit handshake, and around the
                           load with visible registers unlike the committed set
   +test=resets            each reset alone in mid-traffic, and both together in every order
                           of assertion and release, at exactly the minimum length; the core
                           reset and both resets at every core cycle of the commit handshake
                           and of each sticky flag's crossing; an ingress beat, the first
                           egress word, an APB read and a COMMIT write in the first cycle
                           after each reset
   +test=reset_edge        each pin falling in each eighth of its clock's period with every
                           slope offering a beat in every cycle, or with an APB access at the
                           third edge: no transfer at or after the edge at which the reset
                           acts, and the held APB access ending with PSLVERR = 1 and no
                           effect; run together with +test=resets
   +test=framing           early, missing and extra frame starts and nine or more peaks on
                           each slope, realignment by tags within one frame, and a core reset
                           with the slopes in different frames
   +test=one_beat          a frame of one-beat pixels at full rate on every slope
   +test=random +seed=N    random configurations and pixels
   +test=registers         the APB map: reset values, strobes, read-only and unmapped
                           addresses, and a commit while busy
   +test=random_start      the first resets in an order that the seed picks, from a random
                           start state, then outputs, the register map and FLAGS checked,
                           and a frame cut by a core reset; +test=xcheck is the same run for
                           the four-state simulator, from an unknown start
   ======================  ==================================================================

The runs of +test=resets, +test=registers, +test=apb_reset_commit and
+test=random_start start from random values in every flop and memory word
(Verilator's +verilator+rand+reset+2 with a seed of their own). The project
also runs +test=random_start from eight further random starts, in Verilator
and in the four-state simulator, and +test=xcheck from an unknown start.
make random-start-core-first runs +test=random_start from 1,000 random starts
with the core reset alone first and the APB reset only after the core's wait
(+start_order=4), and fails on any CORE_ENABLE = 1 or egress word before the
first commit.

The sign-off command runs the testbench on the RTL and on the netlists and
appends the grade's period, +period_ns=0.8 at 1.25 GHz and +period_ns=0.889
at 1.125 GHz, so each grade's workload run gives that grade's activity.

The SRAM models count each macro's clock edges, reads and writes. At the end
of every quiet step of every run the testbench checks the counts since the
last core reset against section 7: every edge of a macro is a read or a
write, each bank's reads are whole frames of 64 pixels, the bank reads are
3 x 64 for each frame solved, the bank writes are the pixels and padding of
every frame taken, discarded or still open, and the queue's writes and reads
equal the result words checked. A bank read enable held at 1 fails it.

The clock-gate model counts the edges that each gate passes. At the same
quiet points the testbench checks that each lane's five operand gates
(multiply, predict, reduce, select and score) have passed equal numbers of
edges since the last core reset, since each existing pairing loads every
operand stage of its lane once (section 8) and the five gates share one reset
term. A multiply gate enable whose pairing term is held at 1 fails it. The
check runs only where the project's clock-gate model is compiled with the
testbench: in the project's own simulations of the RTL (the planted RTL
faults, the random starts and the four-state run). The sign-off command
models the kit's cells from their Liberty views, and the layout swaps the
gates for other clock-gate cells, so in the sign-off command's runs, its
mutant runs among them, the testbench prints once that the lane gate edges
are not checked.

The scan testbench runs on the final netlist with the cells' Verilog models
and the project's macro models. It preloads every word of every macro, shifts
every chain for as long as the longest, checks that each pattern leaves after
exactly its chain's length, and then that every macro word is unchanged. A
copy of the netlist with one bank's chip and write enables tied to 1 fails it.

The clock gates have a testbench of their own, beside the top-level testbench.
It drives four frames, two commits and egress back-pressure, and counts the
rising edges at every clock gate of sections 7 and 8 against the counts given
there: each macro's accesses (Table 14), three edges per commit load at each
configuration copy gate, and one edge per existing pairing at each operand
gate (Table 17). It then resets the core for exactly one cycle (with test_mode
at 1, so that the pin drives the internal reset) while each lane in turn holds
an existing pairing, and expects no operand gate to pass an edge and no egress
word before the next commit. A gate enable held at 1 and a stage valid bit
without its reset each fail it. The sign-off command runs it as an extra bench
in its coverage and mutant checks, where it counts in a whole run but not at a
release.

15. RTL freeze
==============

The RTL is frozen together with the outline of section 9.1. A later change of
the RTL needs a reason from a report, a review or a failing test. The changes
made after the freeze are listed in the table below.

.. table:: Table 27. RTL changes after the freeze

   =================================  ==============================================
   Change                             Reason
   =================================  ==============================================
   Copies of the lane accept bit      The project's fanout check failed on run R08:
   (``score_accept_q``, section 8)    ``score_accept_q`` of lanes 0 and 2 drove 20
                                      sinks after routing, against 16
   Wait of 31 clk_core cycles before  +test=resets failed with both resets at their
   a commit load after a core reset   minimum lengths over the commit handshake
   (``settle_q``, section 5)          (design review DR-17)
   TREADY and PREADY gated by the     +test=reset_edge failed in every trial: a
   second reset synchronizer stage,   beat and an APB write were taken at the third
   and the APB error flag reset to    edge after the pin fell, at which the internal
   1 (section 4.2)                    reset cleared the logic behind them
   No commit load before the core     make random-start-core-first failed on 13 of
   has seen req = 0 after its reset   1,000 random starts: the core loaded a
   (``armed_q``, section 5)           transfer set that no COMMIT write had made,
                                      and CORE_ENABLE read 1
   Clock gate of each SRAM macro      Power Record, section 2: every macro's clock
   (section 7)                        pin was charged 3.03 mW on every edge, while
                                      the banks were accessed in 5.6% of the cycles
                                      and the queue in 22.2%, 19.5 mW in all on
                                      cycles without an access (run R10)
   Configuration copies loaded only   Power Record, section 2: config_k_b_q,
   after a commit load (section 8)    config_weight_low_q and config_weight_high_q
                                      loaded on every edge and never changed,
                                      1.10 mW in their flops (run R10)
   Lane and broadcast operand         Power Record, section 2: the lane stage
   registers loaded only for an       registers loaded on every edge, but held a
   existing pairing (section 8)       pairing that exists in 36.5% of the cycles,
                                      and pred_key_q alone spent 1.9 mW on edges
                                      without new data (run R10)
   TIE flag in egress bit 62 and ID   Release 1.2.1's change of function, built by
   0x52560002 (section 16)            the ECO of the Release 1.2.1 Record and part
                                      of the sources from release 1.3 on
   Three groups of lane weight        The project's fanout check failed on run R27
   copies instead of two              at 800 ps: 12 of the lanes'
   (``config_weight_middle_q``,       ``config_weight_low_q`` bits drove 17 or 18
   section 17.3)                      sinks after routing, against 16
   =================================  ==============================================

16. Tie flag
============

Release 1.2.1 added the TIE flag of section 2.5 in egress bit 62 and reads
the ID register as 0x52560002. Release 1.2.1 built it by a metal-only ECO from
the spare cells of the base layout of run R18 (Release 1.2.1 Record). From
release 1.3 on, the change is part of the RTL, the reference model, the
testbench and its directed file, and the flow builds it with the rest. The
base-and-ECO build of release 1.2.1, and every earlier release, are rebuilt
from their own commits.

Rank 1's window test is known only in the cycle of its velocity step, after
rank 0's word has been formed, so rank 0's word cannot carry the flag when it
enters the queue. Rank 0's word therefore enters the queue as in release 1.1,
with bit 62 at 0. The scores of the two winners and rank 0's valid bit are
compared as rank 1's word is loaded, into one register, and rank 1's valid bit
completes the flag as rank 1's word enters the queue. The egress output stage
already holds two words. A rank 0 word in its output register is not offered
on the port until its rank 1 word is held in the skid register behind it, and
it is offered with the skid register's bit 62. The form changes when the port
shows a rank 0 word (Pallene-RVS Interface, section 4), not what it shows. The
queue writes, their cycles and the credits are those of release 1.1.

With TREADY held at 1, a pixel's rank 0 word is transferred on the egress
port 44 cycles after its bank read and its rank 1 word 45 cycles after it, the
same for every pixel. Release 1.1 transferred them after 40 and 44 cycles.
The latency testbench measures both figures on a frame that leaves with
TREADY at 1, and fails if they differ between pixels or if rank 1's transfer
does not follow rank 0's by exactly one cycle.

17. Speed grade of 1.25 GHz
===========================

17.1 Grades
-----------

One layout is signed off at two speed grades. Both keep the function, the
outline (238.140 x 159.570 um), the pins and their order, so that either grade
takes the same place on the chip. The grades differ in the core period and the
stream budgets, which stay at 65% and 45% of the period.

.. table:: Table 28. Speed grades

   ==========================  ================  ================
   Figure                      1.125 GHz         1.25 GHz
   ==========================  ================  ================
   clk_core period at SS       889 ps            800 ps
   ingress port delay          578 ps            520 ps
   egress port delay           400 ps            360 ps
   pixel rate at 16 cycles     70.3 Mpixels/s    78.1 Mpixels/s
   throughput limit            64 Mpixels/s      78.0 Mpixels/s
   power at TT                 65.0 mW at most   65.0 mW at most
   lane stage spread           133 ps            120 ps
   ==========================  ================  ================

The functional constraints take the grade from ``SDC_GRADE`` (1125 or 1250),
and each grade has its own sign-off configuration. The layout is built for
the faster grade. The bound on the paths between clk_apb and clk_core, and
on the reset pins, is one core period of the grade (889 or 800 ps), and 800 ps
in shift mode. The clock structure, modes, shift-mode constraints, APB
budgets, uncertainty, derates and hold margins are the same for both grades.
The scan ports keep their 400 ps budget in functional mode, which is 50% of
the period at 1.25 GHz.

17.2 Trial at 800 ps
--------------------

Before any change, the RTL of release 1.2.1 was synthesized, placed and routed
at 800 ps (run R27). Synthesis estimated the clock missed by 78 ps, on a path
from the multiply stage to the predicted slope-C key. The table below groups
the setup endpoints within 50 ps of failing by path class, after global
placement with ideal clocks and no repair, after the placement repair, and on
the routed layout as sign-off extracts and times it, at SS in functional mode
with scan flops, clock gates, 5% derate and the uncertainty in.

.. table:: Table 29. Setup endpoints below +50 ps at 800 ps, run R27

   ===============================  ======================  ======================  ======================
   Path class                       Global placement        Placement repair        Routed, sign-off
                                    (failing, worst ps)     (below +50, worst ps)   (below +50, worst ps)
   ===============================  ======================  ======================  ======================
   lane multiply and predict        1,118, -121.3           1,183, +16.4            377, +23.2
   24-way minimum and its index     920, -308.8             1,025, +17.9            225, +35.0
   broadcast and its fanout         115, -143.3             98, +19.7               9, +41.3
   ingress pin to first flop and    0                       0                       210, +21.9
   TREADY outputs
   egress TVALID and TDATA          0                       0                       0, +154.3
   SRAM access                      0                       0                       0, +177.5
   APB and configuration            0                       0                       0, +173.4
   selector, solver and control     22, -86.0               23, +25.9               4, +28.1
   ===============================  ======================  ======================  ======================

Ideal clocks hide the ports' budgets, which count from the tree's mean
arrival, so the ingress class shows only on the routed layout. No endpoint
failed after the placement repair or at sign-off. Setup at SS was +21.9 ps in
func and +603 ps in shift, and hold +16.0 ps at SS and +9.2 ps at FF in both
modes. The five lane stages lay within 19 ps of each other (674 to 693 ps).
The one target missed was the flop fanout: 12 of the lanes' weight copies
(``config_weight_low_q``) drove 17 or 18 sinks after routing, against 16.

17.3 Plan
---------

The pipeline keeps its cut of section 8 and its read-to-score latency of 9
cycles. Every lane stage met 800 ps after the placement repair with 16 ps or
more to spare with ideal clocks, and kept +23.2 ps at sign-off on the routed
layout with the tree in, so the decision rests on the routed figure. A deeper
cut would add a register rank across
the four lanes (about 1,100 flops for each stage split) and power, for paths
that the repair already meets. The floorplan, the macros, the regions and the
spare groups of section 9 stay as they are.

The RTL changes where the placed or routed reports show a need, and only
there. The weight copies of each lane's weight products are split from two
groups into three: rows 0 and 1, rows 2 and 3, and the high rows, each loaded
from its own first copy. Each copy bit then feeds two rows instead of four.
The change adds 8 x 8 flops and 8 first-copy flops in each lane, and keeps the
function, so the final netlist is still proved equal to the RTL.

The pins keep release 1.2.1's places, layers and sizes. Placed for the new
netlist, 340 of the 420 signal pins moved along their edges (run R28), so the
floorplan now places each signal pin from a table written from release
1.2.1's LEF. Hold repair keeps 20 ps of setup on every path that a hold buffer
touches, which at 800 ps can leave a few endpoints below the ECO stage's
margin. The ECO stage then puts one buffer ahead of each such endpoint whose
own setup slack at SS is 40 ps or more.

The clock tree keeps the structure of section 10. Its targets at SS are a
skew of at most 40 ps among the registers, an insertion delay of at most
320 ps from the pin, and the port registers within 30 ps of the tree's mean
arrival. The macros keep their 60 ps early clock. Release 1.3's layout
(run R32) read 40.5 ps of skew at SS, 0.5 ps over the target. Release 1.3.1's
layout (run R37) reads 39.7 ps at SS, with an insertion of 298 ps and the port
registers within 15.7 ps of the mean, so the target stands and the stage
budgets below rest on it unchanged.

At 800 ps the usable logic per register-to-register stage is

   (800 - 27 - 24 - 8) / 1.05 - 73 = 633 ps

with 8 ps of clock variation between launch and capture. A stage whose launch
and capture registers lie the tree's whole 40 ps of skew apart keeps

   (800 - 27 - 24 - 40) / 1.05 - 73 = 602 ps,

so the lane stages' logic is held to 600 ps. The stage balance check reads a
stage's delay with the clock-to-Q and the derate in, where 600 ps of logic
shows as (600 + 73) x 1.05 = 707 ps, and run R27's stages read 674 to 693 ps.
The port and memory paths have the
budgets below. The port rows leave out the clock variation, because the
skew of the port registers counts in the port figures (section 12).

.. table:: Table 30. Path budgets at 800 ps

   ============================  ====================================  ==========  ===========
   Path                          Period less delays                    Left (ps)   Derated (ps)
   ============================  ====================================  ==========  ===========
   ingress pin to first flop     800 - 520 - 27 uncertainty - 24       229         218
                                 setup
   ingress flop to TREADY pin    800 - 520 - 27 - 73 clock-to-Q        180         171
                                 (one AND gate from release 1.4.1)
   egress TREADY pin to load     800 - 360 - 27 - 24                   389         370
   enables (buffer tree)
   egress flop to pin            800 - 360 - 27 - 73                   340         324
   SRAM read to load register    800 + 60 early clock - 27 - 24 - 8    561         534
                                 - 240 access with 10% derate
   ============================  ====================================  ==========  ===========

Hold keeps the margin of section 12: at least 6 ps at SS and FF in both
modes, after sign-off extraction. Power at TT scales with the clock for the
logic and the macros' Liberty power, and the macro estimates stay at 3.5 mW
and 2 mW. Release 1.2.1 drew 44.9 mW at 1.125 GHz, 23.0 mW of it the macro
estimates, so about 47 mW is expected at 1.25 GHz, against 65.0 mW.

18. Square-outline derivative
=============================

A second SoC reserves a square slot of the released block's area for the
solver. The derivative ``pallene_rvs_sq`` is the same synthesized netlist
(mapped at the 1.25 GHz grade, section 17) laid out again in that slot and
signed off at 1.125 GHz in modes func and shift, with the limits of the
1.125 GHz block, a power limit of 65 mW and its own outline. Its function,
clocks, modes, ports, port budgets and constraints are those of the released
block. It is laid out and signed off with the top module ``pallene_rvs``, in
a build folder of its own, so that the testbench, the proofs and the
sign-off command see the same design. Only its hand-off views take the name
``pallene_rvs_sq``, so that both footprints can sit in one library.

One set of flow scripts builds both outlines. The make variable ``LAYOUT``
selects ``pallene_rvs`` (build/flow) or ``pallene_rvs_sq`` (build/flow_sq),
and every file that a layout writes for sign-off, the bump feed points among
them, is written per configuration. The released block's netlist, layout
and pins do not change.

18.1 Outline and grid
---------------------

The square keeps the released die area within 0.01% on the cell grid.

.. table:: Table 31. Outline of the derivative

   ======================  ====================================  ==========================
   Item                    Derivative                            Released block
   ======================  ====================================  ==========================
   die                     194.940 x 194.940 um                  238.140 x 159.570 um
   die area                38,001.6 um2                          38,000.0 um2
   core box                (1.08, 1.08) to (193.86, 193.86) um   (1.08, 1.08) to (237.06, 158.49) um
   rows                    714 of 0.27 um, 3,570 sites of        583 of 0.27 um, 4,370 sites
                           0.054 um
   core area               37,164.1 um2                          37,145.6 um2
   ======================  ====================================  ==========================

The square gives the banks about 35 um more height and the lanes about 43 um
less width than the released floorplan. Three bank columns of two at the
north edge, as in the released block, would leave only 40.8 um east of
channel C, about 7,400 um2 after the queue, against about 8,100 um2 of lane
and broadcast registers alone. Every candidate arrangement therefore leaves a
lane field of at least the released block's 12,800 um2.

18.2 Pins
---------

Every pin keeps its edge, layer, size and its place in the released order
along that edge. Its position along the edge is scaled by the ratio of the
edge lengths (0.8186 on the south edge, 1.2216 on the west and east edges)
and snapped to the pin layer's 0.048 um track. Pins that would land closer
than the released edge's smallest spacing (0.096 um) are pushed along the
edge in order. The ingress pins then span 2.5 to 147.7 um of the west edge,
A to the north, the egress pins 160.5 to 178.5 um of the east edge, and the
APB, clock, reset and test pins 1.6 to 193.5 um of the south edge, with
clk_core at 95.9 um. The table is frozen at the derivative's first routed
layout and checked against its hand-off LEF.

18.3 Power grid and bumps
-------------------------

The grid of section 11 is built over the square core as it stands, with the
same layers, widths, pitches and offsets. The drop analysis tiles the
released bump lattice (VDD and VSS each on a 50 um pitch, offset 25 um, each
bump a 16 um square on the M9 straps beneath it) over the whole outline. The
lattice is centred on the die, with the first VDD bump at (10, 10) um, which
gives each rail 16 bumps. The released block's phase (first VDD bump at
25 um) would give VSS only 9 bumps in the square, against 12 in the released
block.

18.4 Spare cells
----------------

The spare groups of section 9.4 are placed by the same step, by region and
at the centres of each region's registers, so the groups follow the lanes
and banks wherever the arrangement puts them. The target stays at 1 to 2% of
the placed cells in every region.

18.5 Clock tree plan
--------------------

The tree keeps the structure of section 10: one tree from clk_core's pin on
the south edge, the macros clocked 60 ps ahead of their channel registers
through their clock gates, and the port registers near the tree's mean
arrival. The clock pin moves from 117.1 um to 95.9 um along the south edge.
The farthest register then lies about 294 um from the pin (Manhattan),
against about 280 um in the released block, so the insertion delay is
planned 10 ps longer. The targets at SS are:

.. table:: Table 32. Clock tree targets of the derivative at SS

   ==========================================  ============  ================
   Item                                        Derivative    Released block
   ==========================================  ============  ================
   skew among the registers                    40 ps         40 ps
   insertion delay from the pin                330 ps        320 ps
   port registers from the tree's mean         30 ps         30 ps
   macro clock lead on the channel registers   60 ps         60 ps
   ==========================================  ============  ================

The stage budgets of section 17.3 rest on the 40 ps skew and hold at
1.125 GHz with 89 ps more in every stage.

18.6 Macro arrangement
----------------------

Two arrangements of the banks were laid out from the same netlist, pins and
scripts to the ECO stage at 800 ps, and compared on global routes (runs R40
and R41). Each leaves a lane field larger than the released block's.

.. table:: Table 33. Candidate arrangements of the derivative

   ==================================  ===============================  ===============================
   Item                                Two columns of three, west       Three columns of two, north
                                       (R40)                            (R41)
   ==================================  ===============================  ===============================
   banks                               one row a slope, A to the        one column a slope, bank 0
                                       north, bank 0 in the west        above bank 1, at the north
                                       column                           edge, as in the released block
   lane field                          about 16,200 um2 east of the     about 18,800 um2 south of the
                                       columns, after the queue         banks, and 3,500 um2 east of
                                                                        channel C after the queue
   broadcast wire (through repeaters)  29,877 um, longest 228.6 um      25,836 um, longest 190.1 um
   lane wire                           96,317 um                        93,549 um
   loader wire                         28,044 um                        33,967 um
   ingress wire                        73,014 um                        56,348 um
   cells over adjusted capacity        399                              13
   worst setup on global routes        +7.5 ps, lane 2 reduce stage     +14.7 ps, lane 0 reduce stage
   hold at FF on global routes         +1.4 ps                          +10.0 ps
   worst lane or broadcast fanout      14 sinks                         14 sinks
   ==================================  ===============================  ===============================

With two columns of three, each 12 um channel serves three banks of three
slopes, and global routing crowded both channels at the banks' pin faces.
The arrangement of three columns of two keeps one channel a slope, as in the
released block, and its lanes lie in one field south of the banks. It has
the shorter broadcast and lane wire, the better worst path and far less
congestion, and was chosen. Its columns stand at x = 17.28, 62.53 and
107.78 um with the banks against the north edge, and the queue is in the
north-east corner with its pins facing west. Both candidates' placed
pictures are in the release 1.4 record.
