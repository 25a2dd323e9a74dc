RXFE specification
==================

``rxfe`` is the receive front end of a single-stream 20 MHz 802.11a/g/n baseband. It takes one
complex sample every six cycles of a 120 MHz core clock, removes IQ imbalance and carrier offset,
transforms each OFDM symbol with a 64-point FFT and equalizes up to 56 tones per 480-cycle symbol.
It is hardened flat, as one level, on IHP SG13G2.

The chapters are:

.. toctree::
   :maxdepth: 1

   interface
   numerics
   physical
   verification
   design_review
   integration
   release_notes
   units/delay
   units/preamble
   units/iq_filter
   units/derotator
   units/fft
   units/equalizer
   units/reorder
   units/budget
   units/cmd
   units/mbist
   units/wrappers

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 20 18 42 20

   * - Unit
     - Module
     - Job
     - Memory
   * - Delay line
     - ``rxfe_delay``
     - Input buffer, one write and three reads of the delay line per sample, packet start and end
     - 512x32 single-port
   * - Preamble estimator
     - ``rxfe_preamble``
     - Lag-16 and lag-64 autocorrelation, CFO step by CORDIC vectoring, IQ seed from the L-LTF
     - 
   * - Image-rejection filter
     - ``rxfe_iq_filter``
     - IQ_TAPS complex taps on the conjugate, LMS update every sample
     - 
   * - Derotator
     - ``rxfe_derotator``
     - Phase accumulator and CORDIC rotation
     - 
   * - FFT engine
     - ``rxfe_fft``
     - In-place radix-2 DIT, 64 points, forward and inverse, half scaling per pass, eight sets
     - two 256x32 two-port banks
   * - Equalizer
     - ``rxfe_equalizer``
     - L-LTF average, bin fill, smoothing, reciprocal, per-tone multiply, format detection,
       HT-LTF estimate
     - 256x32 single-port channel store
   * - Output reorder
     - ``rxfe_reorder``
     - Natural tone order, tone port, stall allowance, packet reports
     - 256x32 single-port reorder buffer
   * - Command handler
     - ``rxfe_cmd``
     - Command decode, registers, readback, status stream, soft restart
     - 
   * - Memory BIST
     - ``rxfe_mbist``
     - March test of all five macros through their BIST ports
     - 

The delay line stores every sample of a packet from ``smp_start`` on. While the short training
field passes, the estimator accumulates the lag-16 products, and over the two long training
symbols it accumulates the lag-64 products and the I and Q powers and cross term. Both sums are
turned into one CFO step, and the powers into the seed of the image-rejection filter.

Once both estimates exist, the data path starts reading the delay line at the first L-LTF sample
and never pauses for the channel estimate. It reads one sample per six-cycle slot, which is the
input rate, so the backlog at the start (about 170 samples, the wait for the estimates) stays for
the whole packet. Samples pass the filter, then the derotator, and are written into a free set of
the FFT banks at the position of their window. A full window is transformed in place.

The two L-LTF transforms are averaged into the raw channel estimate. The empty bins are filled,
the FFT engine runs the inverse transform, the taps past the 16-tap window are zeroed and
normalized by a block exponent, and the forward transform gives the smoothed estimate. The
equalizer stores the reciprocals of the smoothed estimate and multiplies each data tone by its
reciprocal. While the smoothing and the reciprocals run, transformed symbols wait in free sets
of the banks, and the equalizer drains them afterwards faster than one symbol per 480 cycles.
The reorder buffer sends the tones in natural order.

In HT-mixed packets the legacy estimate covers 52 tones only. The equalizer detects the format
from the QBPSK rotation of HT-SIG1, unless the configuration forces it, and forms the estimate
again from the HT-LTF with the same smoothing. L-SIG and the HT-SIG symbols are equalized with
the legacy reciprocals and HT data with the new ones.

Formats and accuracy
--------------------

Samples and FFT data are Q1.15, coefficients and reciprocals 18 bits, and the LMS step a
configured power of two. The FFT scales by one half per pass. Every requantization rounds half
up and saturates. The Python model in ``model/`` is the reference and is bit-exact at every unit
boundary. The numerics chapter gives each unit's arithmetic, the model's error vector magnitude
against a floating-point receiver, and the image-rejection figure of the LMS loop.

Packet timeline
---------------

Times are in samples of the packet (six cycles each), for a legacy packet with the estimator's
latency of at most 10 samples.

.. list-table::
   :header-rows: 1

   * - Event
     - Sample
   * - ``smp_start``
     - 0
   * - Lag-16 sum complete
     - 160
   * - Lag-64 sum and IQ powers complete
     - 320
   * - CFO step and seed ready, data path starts at sample 160
     - at most 330
   * - LTF2 window through the filter and derotator
     - about 487
   * - Smoothed estimate and reciprocals ready
     - see the budget chapter
   * - First tone of L-SIG
     - see the budget chapter

The budget chapter derives the rest: the transform time with and without stalls, the parked sets
in the worst case (HT-mixed), the peak delay-line occupancy, the latency from the last sample in
to the last tone out, and the stall allowance.

Clocks, resets and modes
------------------------

There is one clock, ``clk``. Three unit clock gates (``sg13g2_slgcp_1`` behind
``rxfe_clock_gate``) cover the estimator state, the FFT pipeline and the equalizer state. Each is
enabled only while its unit works on a packet. The SRAM wrappers, their port registers and the
readback path stay outside these three gates, so that readback works between packets.

Inside the units, every register bank of eight or more flops that loads in a minority of cycles,
or that idles while no packet is open, has a bank clock gate of its own behind the same wrapper.
Its enable covers every cycle in which a register of the bank is assigned. A bank that used to
load in every cycle, whether or not its stage held an item, takes the valid bit of its stage
instead, and then holds its value in the cycles in which no reader takes it. An assertion in the
RTL guards each such bank. A bank gate in one of the three gated units takes ``clk`` and the
unit's enable together with its own, so that no gate drives another. The unit chapters list the
gates, and the boundary registers that capture the ports stay on the ungated clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
     - Use
   * - func
     - 8.333 ns
     - 0 by case analysis
     - Normal operation and memory BIST
   * - shift
     - 40 ns
     - 1 by case analysis
     - Scan shift, every clock gate open through its test enable

The SDC that the layout flow uses leaves ``scan_en`` free, so that the shift paths get hold
repair. Full scan uses 8 chains stitched by location after the first global placement. The two
flops of the reset synchronizer are not scanned.

``rst_n`` is asserted asynchronously and released through ``rxfe_reset_sync``. The interface
chapter gives its minimum length (4 cycles), the cycle from which the ports accept transfers,
and what the soft restart clears.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Use
   * - Delay line
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Circular buffer of samples {I, Q}
   * - FFT bank 0 and 1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - Eight 64-point sets, point a of set s in bank parity(a) at row {s, a[5:1]}
   * - Channel store
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Raw, smoothed and reciprocal estimates
   * - Reorder buffer
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Four symbol slots of 64 tones

The wrappers register the read data at the macro, tie ``A_DLY`` and ``B_DLY`` to 1 as the
datasheet requires, and hold ``*_MEN`` and ``*_BIST_MEN`` low in the cycle on either side of
every ``*_BIST_EN`` change. Each macro's BIST clock is ``clk``.
