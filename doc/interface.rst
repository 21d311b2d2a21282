=====================
Pallene-RVS Interface
=====================

1. Design
=========

Pallene-RVS takes the FFT peaks of three chirp slopes on three 64-bit AXI4-Stream
ingress ports, one per slope, and returns two results per pixel on one 64-bit
AXI4-Stream egress port. An APB slave sets the coefficients, windows and weight,
and reports status. The ingress and egress ports run on clk_core and the APB
port on clk_apb. The algorithm behind the result words is given in the
Pallene-RVS Specification, section 2, and the resets in section 4.

2. Ports
========

Every port is listed below. In the names, x stands for a, b or c, and the three
ingress ports are alike. The reset column gives the value that an output holds
while its domain is in reset. An output marked undefined carries no meaning
while its valid signal is low.

.. table:: Table 1. Ports

   ==================  ===  =====  ========  =========  ===============================================
   Name                Dir  Width  Clock     Reset      Description
   ==================  ===  =====  ========  =========  ===============================================
   clk_core            in   1                           core clock, 1.125 GHz
   clk_apb             in   1                           APB clock, 200 MHz, asynchronous to clk_core
   rst_core_n          in   1      async                core reset, active low
   rst_apb_n           in   1      async                APB reset, active low
   s_axis_x_tdata      in   64     clk_core             two peak halves (Table 2)
   s_axis_x_tkeep      in   8      clk_core             byte qualifiers, four per half
   s_axis_x_tuser      in   1      clk_core             frame start, read on a pixel's first beat
   s_axis_x_tlast      in   1      clk_core             last beat of a pixel
   s_axis_x_tvalid     in   1      clk_core             beat valid
   s_axis_x_tready     out  1      clk_core  0          beat accepted, from flops
   m_axis_tdata        out  64     clk_core  undefined  result word (Table 3)
   m_axis_tlast        out  1      clk_core  undefined  last word of a pixel (rank 1)
   m_axis_tvalid       out  1      clk_core  0          result word valid
   m_axis_tready       in   1      clk_core             sink ready, acts in the same cycle
   apb_paddr           in   12     clk_apb              byte address, bits [1:0] ignored
   apb_psel            in   1      clk_apb              select
   apb_penable         in   1      clk_apb              access phase
   apb_pwrite          in   1      clk_apb              write when 1
   apb_pwdata          in   32     clk_apb              write data
   apb_pstrb           in   4      clk_apb              write byte strobes
   apb_prdata          out  32     clk_apb   0          read data
   apb_pready          out  1      clk_apb   0          1 whenever the APB domain is out of reset
   apb_pslverr         out  1      clk_apb   0          transfer error
   scan_en             in   1      test                 scan shift enable, 0 in functional mode
   test_mode           in   1      test                 reset synchronizer bypass, 0 in functional mode
   scan_in             in   17     test                 chain inputs, [15:0] core, [16] APB
   scan_out            out  17     test      chains     chain outputs, [15:0] core, [16] APB
   ==================  ===  =====  ========  =========  ===============================================

The module header lists the ports in the order clocks and resets, ingress A, B
and C, egress, APB and test. In the RTL scan_out is tied to 0, and after layout it
is driven by the stitched chains.

3. Ingress
==========

3.1 Beat format
---------------

An ingress beat carries two halves. Half 0 is taken before half 1. A half
carries a peak only when all four of its TKEEP bits are 1 (tkeep[3:0] for half
0, tkeep[7:4] for half 1). Any other TKEEP value gives no peak from that half
and sets no flag. The fields of a beat are given below.

.. table:: Table 2. Ingress beat

   ========  ===============================================================
   Bits      Field
   ========  ===============================================================
   [15:0]    half 0 bin, unsigned Q12.4 (1/16 bin per LSB)
   [27:16]   half 0 magnitude, unsigned
   [31:28]   spare, or the frame tag on a beat with TUSER
   [47:32]   half 1 bin
   [59:48]   half 1 magnitude
   [63:60]   spare
   ========  ===============================================================

3.2 Pixels and frames
---------------------

Each slope follows the rules below.

1. A pixel is the beats up to and including the one with TLAST. Its peaks are
   packed into slots 0 to 7 in arrival order. Peaks after the eighth are dropped
   and set PEAK_OVERFLOW. A beat without a peak is legal, and an empty pixel is
   one beat with tkeep = 0 and TLAST = 1.
2. TUSER marks the first beat of a frame and is read only on the first beat of
   a pixel. The frame tag is tdata[31:28] of that beat, whatever TKEEP says, and
   a kept half 0 on that beat is taken as a peak as usual. The source counts
   frames modulo 16 and sends the count as the tag. TUSER on any other beat of a
   pixel is ignored and sets MISPLACED_TUSER.
3. A frame start opens the slope's next bank (banks are used in turn, 0, 1, 0,
   1 and so on) with its tag, when that bank is EMPTY. Until then the beat
   waits, and TREADY falls once the skid buffer has filled.
4. Pixel p of a frame (p = 0 to 63) is written to word p of the bank when its
   TLAST beat is taken. The bank closes at the 64th pixel, and no frame is then
   open.
5. While no frame is open (after a core reset, or after a bank has closed at its
   64th pixel), beats are accepted and dropped until a pixel whose first beat
   has TUSER. Any dropped beat sets DROPPED. A dropped pixel sets no
   PEAK_OVERFLOW.
6. A frame start while the open frame has 1 to 63 pixels closes that frame
   early. The missing pixels are written as zero-peak words, one per cycle, the
   bank closes with its tag, SHORT_FRAME is set, and the new frame opens as in
   rule 3.
7. Outside rules 3 and 6 a slope takes one beat per cycle, and one-beat pixels
   at full rate are written at one word per cycle.

Frames are paired across the slopes by their tags. When the tags of the three
banks to be solved differ, the older banks are discarded and TAG_MISMATCH is
set (Pallene-RVS Specification, section 6). A discarded bank produces no result
words.

4. Egress
=========

Each admitted pixel gives two words, rank 0 first and rank 1 with TLAST. Pixels
leave in admission order, which is frame order and then pixel order 0 to 63.
The fields of a word are given below.

.. table:: Table 3. Egress word

   ========  ===============================================================
   Bits      Field
   ========  ===============================================================
   [15:0]    range R, unsigned
   [31:16]   velocity V, signed
   [47:32]   score
   [53:48]   channel, the pixel index p within the frame (0 to 63)
   [54]      rank (0 best, 1 second)
   [55]      valid
   [59:56]   frame tag
   [61:60]   u of the winner: 00 for 0, 01 for +1, 11 for -1, 00 without
             a winner
   [62]      TIE: 1 in both words of a pixel whose two words are both valid
             and carry equal scores, 0 otherwise
   [63]      zero
   ========  ===============================================================

TIE tells the point-cloud packer that the two winners of the pixel were told
apart by the lower pairing index alone, since equal scores go to the lower
index. A pixel with fewer than two valid words has TIE = 0 in both words,
even where an invalid word's score field equals the other's. TIE is new in
release 1.2.

Rank 1's window test comes after rank 0's word has entered the queue, so rank
0's word is queued without the flag and rank 1's word with it. The output
stage holds two words (the output register and the skid register behind it).
A rank 0 word in the output register is not offered until its rank 1 word is
held in the skid register, and it is offered with rank 1's TIE bit. Rank 1's
word is therefore offered in the cycle after rank 0's transfer. From release
1.2.1 this form decides when the port shows a rank 0 word. What the port
shows, and in which order, is unchanged.

The port follows the AXI4-Stream master rules. Once TVALID is high it stays
high, with TDATA and TLAST unchanged, until a transfer. The only exception is a
core reset, which drops TVALID without a transfer. TREADY acts on the output
registers in the same cycle, so a word is transferred in every cycle in which
TVALID and TREADY are both high. With TREADY at 1, a backlog leaves at up to
one pixel every four cycles. The sink may hold TREADY low for any time. No
result is lost, because the loader admits a pixel only when the queue has room
for its results. The banks then fill and the ingress ports stop taking beats.

5. APB
======

5.1 Transfers
-------------

The APB slave has no wait states. PREADY is 1 whenever the APB domain is out of
reset and 0 while it is in reset. An access held by PREADY = 0 across an APB
reset ends after the reset with PSLVERR = 1 and no effect. A transfer completes in its access phase
(psel = 1, penable = 1), where a write takes effect and PRDATA and PSLVERR are
valid. The rules below apply.

1. Addresses are word aligned, and paddr[1:0] is ignored.
2. Each PSTRB bit enables one byte of a write.
3. An access outside the map answers PSLVERR = 1 and read data 0, and a write
   there is ignored.
4. A write to a read-only register is ignored without an error.
5. A write to COMMIT while STATUS.BUSY = 1 is ignored, whatever its data, and
   answers PSLVERR = 1.
6. Bits outside a register's fields read 0, and writes to them are ignored.
7. Reads have no side effects. A read of a visible register returns the value
   last written, not the value that the core uses.

5.2 Register map
----------------

The registers are listed below. The visible (RW) registers take effect only
through a commit (Pallene-RVS Specification, section 5). Every other address is
outside the map (0x014 to 0x01C, and 0x054 to 0xFFC).

.. table:: Table 4. Register map

   ======  ===========  ============  ===========  ===================================
   Offset  Name         Access        Reset        Fields
   ======  ===========  ============  ===========  ===================================
   0x000   ID           RO            0x52560002   [31:0] constant
   0x004   CTRL         RW            0            [0] ENABLE
   0x008   COMMIT       WO, reads 0                [0] COMMIT, [1] CLEAR_FLAGS
   0x00C   STATUS       RO            0            [0] BUSY, [1] CORE_ENABLE
   0x010   FLAGS        RO            0            [12:0] sticky flags (Table 5)
   0x020   K_A          RW            0            [17:0] signed Q2.16
   0x024   K_B          RW            0            [17:0] signed Q2.16
   0x028   K_0          RW            0            [15:0] Q12.4
   0x02C   DIST_WINDOW  RW            0            [15:0] unsigned, bin LSB
   0x030   WEIGHT       RW            0            [7:0] unsigned Q4.4
   0x034   K_RA         RW            0            [17:0] signed Q2.16
   0x038   K_RB         RW            0            [17:0] signed Q2.16
   0x03C   K_VA         RW            0            [17:0] signed Q2.16
   0x040   K_VB         RW            0            [17:0] signed Q2.16
   0x044   RANGE_MIN    RW            0            [15:0] unsigned
   0x048   RANGE_MAX    RW            0            [15:0] unsigned
   0x04C   VEL_MIN      RW            0            [15:0] signed
   0x050   VEL_MAX      RW            0            [15:0] signed
   ======  ===========  ============  ===========  ===================================

A write with COMMIT = 1 while STATUS.BUSY = 0 starts a commit. With CLEAR_FLAGS
= 1 as well, the load in the core also clears the core's sticky flags.
CLEAR_FLAGS without COMMIT has no effect. STATUS.BUSY is 1 while the commit
handshake is open, and STATUS.CORE_ENABLE is the ENABLE that the core is using,
synchronized to clk_apb. When BUSY reads 0 after a commit, CORE_ENABLE shows
the committed ENABLE, unless a core reset came between.

FLAGS is a synchronized copy of the core's sticky flags. A flag is set by the
event below and is cleared by a core reset or by a commit with CLEAR_FLAGS. The
bits of FLAGS are given below.

.. table:: Table 5. FLAGS bits

   ======  =================  ===================================================
   Bit     Flag               Set by
   ======  =================  ===================================================
   0       A DROPPED          a beat dropped while no frame is open
   1       A SHORT_FRAME      a frame start after 1 to 63 pixels of the frame
   2       A PEAK_OVERFLOW    a peak after the eighth of a pixel
   3       A MISPLACED_TUSER  TUSER on a beat that is not a pixel's first
   7:4     B flags            as bits 3:0, for slope B
   11:8    C flags            as bits 3:0, for slope C
   12      TAG_MISMATCH       a bank discarded by frame control
   ======  =================  ===================================================

6. Where requests meet
======================

The table below gives the outcome wherever two requests can meet on one address,
register or memory, or states that their order is free.

.. table:: Table 6. Outcomes of meeting requests

   ===========================================  ===============================================
   Case                                         Outcome
   ===========================================  ===============================================
   APB write to a visible register while a      The register takes the write and reads it
   commit is open                               back. The transfer set keeps the values of the
                                                open commit, so the write takes effect at the
                                                next commit.
   COMMIT write while BUSY = 1                  Ignored with PSLVERR = 1. The open commit
                                                goes on unchanged.
   COMMIT write in the cycle of the core's      Ignored with PSLVERR = 1. BUSY is 1 from the
   load                                         accepted COMMIT write until the core's
                                                acknowledge has fallen and crossed back, so
                                                it covers the load.
   APB write or read of a visible register in   The write reaches the visible register alone,
   the cycle of the core's load                 and a read returns the value last written.
                                                The core loads the transfer set that the
                                                COMMIT write took.
   COMMIT write while idle with COMMIT = 0 or   No commit and no error.
   pstrb[0] = 0
   Commit request and frame grant in the same   The commit hold wins. The frame waits for the
   cycle                                        load and is solved with the new set.
   Commit request while a frame is granted      The frame is finished with the old set, the
                                                load follows its last result words, and the
                                                next frame uses the new set. All result words
                                                of a frame come from one configuration.
   Commit request while the three tags differ   Discards go on during the commit hold.
   Ingress and loader on a bank pair            The ingress writes only an EMPTY or FILLING
                                                bank and the loader reads only a FULL one, so
                                                each bank's single port serves one of them.
   A slope's next bank still being read when    The frame start waits and TREADY falls once
   its frame start arrives                      the skid buffer is full. The bank is opened
                                                after the loader has read its pixel 63. No
                                                beat is lost.
   Queue write and queue read in one cycle      The target solver's write takes the port, and
                                                the read into the output skid buffer waits for
                                                a cycle without a write. Word order is kept.
   Egress TREADY low while the queue fills      TVALID and the offered word are held. The
                                                loader admits a pixel only while the queue has
                                                room for its two words and those of every
                                                pixel in flight, so admission stops, the banks
                                                fill and the ingress ports stop taking beats.
                                                No word is lost or reordered.
   Flag event in the cycle of a CLEAR_FLAGS     The order is free. The flag may read 0 or 1
   load                                         afterwards.
   APB read of FLAGS or STATUS while bits       Each bit returns its old or its new value. The
   change                                       bits cross one by one, so one read can mix
                                                old and new bits.
   Core reset alone during an open commit       The core ends with reset values or the whole
                                                committed set (Pallene-RVS Specification,
                                                section 5). A request still 1 after the reset
                                                is acknowledged without a load 31 clk_core
                                                cycles after the internal reset ends. BUSY
                                                then falls with CORE_ENABLE = 0.
   APB reset alone during an open commit        The core ends with its old set or the whole
                                                committed set, never a mix (Pallene-RVS
                                                Specification, section 5).
   Both resets together                         Each domain resets as if alone. The handshake
                                                ends idle, the shadows hold reset values and
                                                the transfer set is not loaded. The order of
                                                release is free, also at the minimum lengths
                                                with the core pin rising first, because the
                                                APB side has cleared the request before the
                                                core's 31 cycles have passed. A commit
                                                written before the core leaves reset is
                                                acknowledged without a load.
   APB access in the first cycle after an APB   Completed as usual. Its setup phase may take
   reset                                        the first cycle with PREADY = 1, and FLAGS
                                                and STATUS then already show the core's
                                                values. A COMMIT write finds the handshake
                                                idle.
   Ingress beat in the first cycle after a      Taken once TREADY = 1, and dropped unless it
   core reset                                   is a pixel's first beat with TUSER. A beat
                                                offered across the reset is taken in the same
                                                way. The first beat taken after a core reset
                                                starts a pixel.
   Egress after a core reset                    TVALID stays 0 until the first word of a frame
                                                solved after the reset, which is transferred
                                                in its first valid cycle if TREADY is 1.
   Core reset while an egress word is offered   TVALID falls without a transfer and the word
                                                is lost.
   TUSER on the first beat of the 64th pixel    Pixels 0 to 62 are written, so word 63 is
                                                padded with a zero-peak word, the bank closes
                                                and SHORT_FRAME is set. The pixel opens the
                                                next frame as its pixel 0.
   TUSER on the first beat of the pixel after   The normal start of the next frame, with no
   the 64th                                     flag.
   TUSER on a later beat of the 64th pixel      Ignored with MISPLACED_TUSER. The bank closes
                                                at that pixel's TLAST as usual.
   TUSER and TLAST on one beat                  A one-beat pixel that starts a frame.
   Three tags that differ only by 8             All three banks are discarded.
   ===========================================  ===============================================
