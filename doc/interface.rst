Interface
=========

This is what you see at the ports and registers of ``adccal`` and of its lane
partition ``adccal_lane``. The functions behind them are defined in the
specification.

Top ports
---------

======================  ====  =====  ==========  ==========================================
port                    dir   width  clock       use
======================  ====  =====  ==========  ==========================================
``clk_core``            in    1                  CLK_CORE, 1.0625 GHz
``lclk0`` .. ``lclk3``  in    1                  LCLK0..3, 531.25 MHz, from converter lane n
``pclk``                in    1                  PCLK, 100 MHz
``rst_core_n``          in    1      async       core reset, active low
``rst_lane0_n`` .. 3    in    1      async       lane resets, active low
``presetn``             in    1      async       APB reset, active low
``adcN_dec``            in    56     LCLKN       decisions, four samples
``adcN_dith``           in    56     LCLKN       applied dither bits, four samples
``adcN_frame``          in    1      LCLKN       frame marker
``adcN_prbs``           out   56     LCLKN       dither to the converter
``dout``                out   112    CLK_CORE    corrected samples, ``dout[14*i +: 14]`` is sample ``8m+i``
``dout_valid``          out   1      CLK_CORE    ``dout`` holds eight valid samples
``apb_psel``            in    1      PCLK        APB3
``apb_penable``         in    1      PCLK
``apb_pwrite``          in    1      PCLK
``apb_paddr``           in    12     PCLK        byte address, bits 1:0 ignored
``apb_pwdata``          in    32     PCLK
``apb_prdata``          out   32     PCLK
``apb_pready``          out   1      PCLK
``apb_pslverr``         out   1      PCLK
``scan_en``             in    1      shift       scan enable, 0 in function
``scan_in``             in    10     shift       chains: ``2n``, ``2n+1`` lane n; 8 CLK_CORE; 9 PCLK
``scan_out``            out   10     shift
======================  ====  =====  ==========  ==========================================

``N`` is 0 to 3. Converter inputs are captured at the rising edge of their
lane clock, and ``adcN_prbs`` is launched from it. Sample fields and the
slice of each are given in the specification (slice mapping).

Lane ports
----------

===================  ====  =====  ==========  ============================================
port                 dir   width  clock       use
===================  ====  =====  ==========  ============================================
``lclk``             in    1                  lane clock
``clk_core``         in    1                  core clock
``rst_lane_n``       in    1      async       lane reset
``rst_core_n``       in    1      async       core reset
``adc_dec``          in    56     LCLK        as ``adcN_dec``
``adc_dith``         in    56     LCLK        as ``adcN_dith``
``adc_frame``        in    1      LCLK        as ``adcN_frame``
``adc_prbs``         out   56     LCLK        as ``adcN_prbs``
``lane_dout``        out   28     CLK_CORE    ``[13:0]`` even, ``[27:14]`` odd position of the pair
``lane_dout_valid``  out   1      CLK_CORE
``feed_valid``       out   1      CLK_CORE    one cycle per slot
``feed_slice``       out   2      CLK_CORE    local slice of the fed sample
``feed_residue``     out   16     CLK_CORE    residue ``r``, signed
``feed_bins``        out   28     CLK_CORE    ``feed_bins[2j+1:2j]`` is ``b[j]``
``feed_signs``       out   14     CLK_CORE    applied dither bits ``a[13:0]``
``frame_seen``       out   1      CLK_CORE    pulse: a marker entry became visible
``frame_tick``       in    1      CLK_CORE    pulse: start of a frame's reads
``lane_aligned``     out   1      CLK_CORE    lane is in RUN
``align_err``        out   1      CLK_CORE    pulse: marker or occupancy check failed
``trim_wen``         in    1      CLK_CORE    shadow trim write
``trim_addr``        in    6      CLK_CORE    ``{slice[1:0], bit[3:0]}``
``trim_wdata``       in    32     CLK_CORE    ``{bin3, bin2, bin1, bin0}``, 8 bits each
``trim_apply``       in    1      CLK_CORE    pulse: copy shadow to active at the next frame
``cfg_dither_en``    in    1      static      PRBS outputs enabled
``cfg_trim_en``      in    1      static      corrector uses the trims
``cfg_lane_id``      in    2      static      lane number, selects the PRBS seed
``scan_en``          in    1      shift
``scan_in``          in    2      shift       chain 0 LCLK, chain 1 CLK_CORE
``scan_out``         out   2      shift
===================  ====  =====  ==========  ============================================

Every lane port is registered inside the lane, so a path across the lane
boundary starts or ends at a flop on each side.

Dither PRBS
~~~~~~~~~~~

Each lane runs the PRBS31 ``x^31 + x^28 + 1``. Its 31-bit state ``s`` is
reset to ``31'h0BADF00D ^ (cfg_lane_id << 24)`` by the lane's LCLK-side
reset. Each new bit is ``s[30] ^ s[27]`` and is shifted in at ``s[0]``. A
lane cycle takes 56 new bits: the first goes to ``adc_prbs[0]`` and the last
to ``adc_prbs[55]``. With ``cfg_dither_en`` low the outputs are 0 and the
state still advances. While the LCLK-side reset is active, and with
``cfg_dither_en`` high, ``adc_prbs`` repeats the sequence's first word, and
the sequence runs on from it after the release.

Output timing
-------------

``dout`` and ``dout_valid`` are registered and change only after a rising
edge of CLK_CORE. ``dout_valid`` is high when all four lanes present a valid
pair and the alignment is not withheld. The downconverter takes every word
with ``dout_valid`` high. Words of one frame are consecutive; after a gap the
next valid word is the start of a frame or the continuation of the same
sample sequence (a tick moved later).

Registers
---------

Addresses are byte addresses on ``apb_paddr``. Every access is 32 bits.
Registers in the core domain are reached through a four-phase handshake, so
an access to them takes wait states (about 6 PCLK cycles). ``ID`` is in the
PCLK domain and answers without wait states.

=========  =================  =======  ==============  ==============================================
address    name               access   reset           fields
=========  =================  =======  ==============  ==============================================
``0x000``  ``ID``             RO       ``0xADCA0003``  block identifier, see below
``0x004``  ``CTRL``           RW       ``0x00000017``  ``[0]`` DITHER_EN, ``[1]`` TRIM_EN,
                                                       ``[2]`` UPD_EN, ``[7:4]`` UPD_STEP,
                                                       ``[8]`` RELOAD (write 1, reads 0)
``0x008``  ``WIN_LEN``        RW       ``0x00020000``  ``[23:0]`` window length in core cycles,
                                                       values below 64 act as 64, at most
                                                       524288
``0x00C``  ``STATUS``         RO, W1C  0               ``[3:0]`` lane aligned, ``[7:4]`` trims loaded,
                                                       ``[8]`` INIT_DONE, ``[9]`` BUSY (drain,
                                                       update or reload), ``[10]`` open window,
                                                       ``[11]`` output valid, ``[15:12]``
                                                       ALIGN_ERR: bit ``12+n`` lane ``n`` raised
                                                       ``align_err`` (write 1 to clear)
``0x010``  ``ALIGN_ERR_CNT``  RO       0               ``[15:0]`` ``align_err`` pulses, all lanes,
                                                       saturating
``0x014``  ``TICK_MOVE_CNT``  RO       0               ``[15:0]`` late moves and pull-ins of the
                                                       tick, saturating
``0x018``  ``SKIP_CNT``       RO       0               8 for each word that every lane presents
                                                       valid while the output is withheld; not
                                                       the pairs that a pull-in leaves unread;
                                                       saturating
``0x01C``  ``DROP_CNT``       RO       0               feed words dropped, saturating
``0x020``  ``WIN_CNT``        RO       0               windows completed, wrapping
``0x400``  ``IMAGE``          RW       0               active image, 256 words of 64 bits:
 ..                                                    word ``k`` low half at ``0x400 + 8k``,
``0xBFC``                                              high half at ``0x404 + 8k``
=========  =================  =======  ==============  ==============================================

Reads of any other address return 0 with ``apb_pslverr`` high, and writes to
them are ignored with ``apb_pslverr`` high. Writes to RO registers are ignored
without an error. Counters are cleared only by ``rst_core_n``.

``ID`` holds these fields. Releases 1.0 and 1.1 read ``0xADCA0001``,
because release 1.1 changed the layout and not the function. Releases 1.2
and 1.2.1 read ``0xADCA0011``, release 1.3 reads ``0xADCA0002`` and
release 1.4 reads ``0xADCA0003``.
``STATUS.ALIGN_ERR`` is there from release 1.2 on.

=========  ==========  =====================================================
bits       value       field
=========  ==========  =====================================================
``31:16``  ``0xADCA``  block code
``15:8``   ``0x00``    reserved, reads 0
``7:4``    0           metal revision: raised by each change made in the
                       metal layers alone, and 0 again at each new base
                       revision
``3:0``    3           base revision: raised by each change of the base
                       layers that software can see
=========  ==========  =====================================================

``STATUS.ALIGN_ERR`` (since release 1.2) tells software which lane lost its
alignment, while ``ALIGN_ERR_CNT`` still counts the pulses of all four lanes
together. Bit ``12+n`` is set by lane ``n``'s ``align_err`` pulse and stays
set until software writes ``STATUS`` with a 1 in that bit. A 0 there leaves
the bit as it is. The register block registers the pulse once, as it does
for ``ALIGN_ERR_CNT``, and sets the bit from that copy. A write to
``STATUS`` takes effect in one core cycle, the cycle in which the core side
performs it, which lies between the access's setup phase and
``apb_pready``. Every other bit of ``STATUS`` stays read-only, so a write
changes nothing else and completes without an error. ``rst_core_n`` clears
the four bits.

A pulse at the block's ``align_err`` input in the cycle in which the
clearing write takes effect, in the cycle before it, or later, leaves the
bit set. A pulse two or more cycles before that cycle is cleared with the
bit. To count what a clear may hide, read ``ALIGN_ERR_CNT`` after the clear
and compare it with its value before the ``STATUS`` read. ``CTRL`` and
``WIN_LEN`` drive the lanes and the engine as static settings: change
``DITHER_EN`` and ``TRIM_EN`` only while the output is not used, and a new
``WIN_LEN`` is taken when the next window opens. ``UPD_EN`` and ``UPD_STEP``
are sampled when a window closes and hold for its drain. A ``WIN_LEN`` above
524288 can wrap a bank word's sum and is not allowed. The trims-loaded bits
of ``STATUS`` are set by the apply of a lane's reload and cleared only by
its reset, also while the lane is not aligned.

Where requests meet
-------------------

==============================================  =====================================================
requests                                        outcome
==============================================  =====================================================
feed write and drain read on one bank word      the drain's read takes the feed's last write through
(bypass at window swap)                         the bypass, so the drained sum holds every fed sample
APB ``IMAGE`` access and the update engine      the APB access waits until the engine is idle; the
                                                engine starts no drain, update or reload while an
                                                ``IMAGE`` access is in progress
APB ``IMAGE`` write and a later reload          the lanes see the written trims only after the next
                                                reload (``CTRL.RELOAD``) or update
trim write and ``trim_apply`` in one cycle      the write lands in the shadow and is in the copy at
                                                the next frame boundary
trim write after ``trim_apply``, before the     included in the copy; the engine never does this,
boundary                                        because a reload, and a window close with updates
                                                on, wait for the lanes' copy
trim write in the cycle of the ``frame_tick``   in that copy; a write one cycle later is not, and
that copies                                     is in the next copy
two ``trim_apply`` before one boundary          one copy
``align_err`` pulse and a write of 1 to its     the bit stays set if the pulse is at the input in the
``STATUS.ALIGN_ERR`` bit                        write's core cycle, the cycle before it or later, and
                                                is cleared if it came two or more cycles before
APB access during ``rst_core_n``                core registers and ``IMAGE``: set up in the first two
                                                PCLK cycles of the reset, it is handed to the core
                                                and ends as the next row says; set up later, or in
                                                the first two PCLK cycles after ``rst_core_n``
                                                rises, it completes in its first access cycle,
                                                ``apb_pslverr`` high, read data 0; ``ID`` answers
                                                normally
APB request pending when ``rst_core_n`` comes   not yet performed by the core when its reset takes
                                                effect: cancelled, it completes with
                                                ``apb_pslverr`` high and a write is not performed;
                                                already performed: it completes normally, and the
                                                reset then returns the register to its reset value
APB access during ``presetn``                   ``presetn`` takes effect two PCLK edges after it
                                                falls, and an access set up before then can still
                                                complete normally (an ``ID`` read set up in the
                                                first PCLK cycle of ``presetn`` does); after that
                                                none is accepted and ``apb_pready`` is low
lane reset during a trim load                   the lane ignores the writes and gets no apply; the
                                                reload after its reset rewrites all 56 words, and
                                                the other lanes of the load get all their words
lane reset during an update's load              the update completes for the other lanes; the lane
                                                is reloaded after the update's apply
``frame_tick`` and ``trim_apply`` in one cycle  never produced by the top; the lane takes the tick
                                                first, so the copy waits for the next boundary
==============================================  =====================================================
