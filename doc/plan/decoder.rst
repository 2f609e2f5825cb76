Decoder
-------

The decoder (``codec_decoder``) is a fixed pipeline of five register ranks. At one lane, the RTL's default,
it accepts a beat every other cycle and presents it six cycles later. At two lanes, which are built for
area comparison only, it accepts one beat per cycle and presents it five cycles later. Every rank, the
payload line included, is clocked by one ``clock_gate`` whose enable is the registered ``advance`` signal,
so a stall freezes the whole pipeline at once and its outputs hold. A beat enters in a cycle with
``in_valid``, ``in_ready`` and ``advance`` high, and leaves in a cycle with ``out_valid`` and ``advance``
high. Each rank carries a valid bit with an asynchronous reset, and the wide datapath registers have no
reset.

Pipeline
~~~~~~~~

The delays are the worst arrival time at each rank, clock-to-output included, from a synthesis for speed
at the slow corner (1.08 V, 125 C) without wires. The budget is about 5.5 ns of logic in the 6.667 ns
period, and the rest is left for wires, the clock tree and repair.

===== ======================= ==================================================== ========= =========
Rank  Unit                    Logic before the rank's register                     1 lane    2 lanes
===== ======================= ==================================================== ========= =========
1     ``codec_rx``            port register of the beat, erasure set (mask OR      (input)   (input)
                              flags) sampled with the beat
2     ``codec_rx``            syndromes S0 to S3 of each codeword                  3.7 ns    3.0 ns
2     ``erasure_locator``     four erased positions picked, Gamma(x) as a product  4.6 ns    4.2 ns
                              of two quadratics, erasure count f
3     ``key_solver``          Forney syndromes T, window T_f to T_3, unrolled      4.9 ns    4.6 ns
                              Berlekamp-Massey with its length L, sigma, Psi_1
                              and Psi_3
4     ``chien_forney``        Omega, Chien search of sigma at the 20 devices,      4.8 ns    4.5 ns
                              decision, Forney terms at 16 payload positions,
                              payload errata sorted into four slots
5     ``chien_forney``,       four divisions, correction of the payload, output    4.9 ns    3.8 ns
      ``codec_decoder``       register
===== ======================= ==================================================== ========= =========

The port register holds the raw beat, so the device-in pins see only the setup of a flop (the erasure
OR is the one gate before it). At one lane the port register loads the pins at every edge of its gated
clock at which it holds no codeword A still to be issued. Its load enable is therefore the decoder's own ``in_ready``
register, and ``in_valid`` sets only the valid bit of the loaded beat, which keeps the pin away from the
enables of 341 flops. The boundaries then follow the chains of GF(2^8) multipliers, at about 1.2 to
1.5 ns for a general multiplier and five XOR levels for a constant one:

- Rank 2 runs the syndromes and the locator side by side. The locator is the longer chain: selection
  of the erased positions, one multiplier for the two pair products, and one for the product of the two
  quadratics. The Forney syndromes need a third multiplier level and do not fit.
- Rank 3 is one multiplier level for T, a shift by f, one level for the four products of the window
  and the zero tests that decide L. Psi_1 and Psi_3 take one more multiplier beside the products.
- Rank 4 is one multiplier level for Omega followed by constant multipliers of the search, the
  selection of the payload errata and the slot multiplexers.
- Rank 5 is an inversion, a multiplier and the correction.

Ranks 2 to 5 are filled to between 70 and 85% of the budget. Moving any boundary puts two
multiplier chains into one stage, so four ranks would not close timing and a sixth would add a stage of
payload line (256 flops) without need.

Latency
~~~~~~~

``LATENCY`` is a localparam of ``codec_decoder``. It counts the cycles with ``advance`` high from
the cycle that accepts a beat to the cycle that presents it.

====== ======== =================================================================================
LANES  LATENCY  Beats accepted
====== ======== =================================================================================
1      6        one every other cycle, ``in_ready`` is a register that is low for the cycle after
                each acceptance
2      5        one per cycle, ``in_ready`` is constant high (area comparison only)
====== ======== =================================================================================

Arithmetic
~~~~~~~~~~

The rule is the one of section Code. The hardware reaches the same outputs by a shorter route.

- Erasure locator. The lowest, highest, second lowest and second highest erased positions are picked
  in parallel from prefix flags of the mask, so up to four erasures land in four distinct slots. Empty
  slots hold zero and give a factor of 1. More than four erasures is detected from the same flags.
- Berlekamp-Massey. With at most four window values, the inversionless recursion is written out case
  by case. L follows the recursion exactly for every f, from zero tests of the window values and of
  d2 = t0 t2 + t1^2 and d3 = t0 t3 + t1 t2. The only locators that can pass f + 2L <= 4 are 1 (L = 0),
  t0 + t1 x (L = 1) and d2 + d3 x + (t2^2 + t1 t3) x^2 (L = 2, only with f = 0), each equal to the
  recursion's sigma up to a nonzero factor. The length register reaches the decision, and the degree
  of sigma is never used in its place.
- Chien search. The roots of Psi = sigma Gamma are the erased devices and the roots of sigma. The
  decoder therefore searches sigma alone and counts its roots outside the erasure set. That count is
  L exactly when the root count of Psi over the 20 devices is f + L. The erasure set travels with the
  codeword to rank 4 for this.
- Omega. The recursion leaves Omega_k = 0 for k >= f + L, and sigma_2 is nonzero only with f = 0, so
  Omega = T sigma mod x^4 takes five multipliers and a mask on Omega_2 and Omega_3.
- Forney. With Y = X^-1, X Omega(Y) / Psi'(Y) equals Omega(Y) / (Psi_1 Y + Psi_3 Y^3). Only Psi_1 and
  Psi_3 leave the key solver. At most four payload positions are corrected, so rank 4 places their
  Omega and denominator values into four slots and rank 5 holds four dividers instead of sixteen.
- Inversion. An inversion goes through GF((2^4)^2), which costs about 160 cells against 350 for a
  256-entry table.

At one lane a single ``key_solver`` and ``chien_forney`` serve codeword A in one cycle and codeword B in
the next. The beat stays in the port register for both cycles. It is the only register that holds the
beat, because ``codec_rx_port`` raises ``ch_rx_ready`` only in cycles with ``advance`` high in which the
port register can take a beat (section Partition control). The output register takes the low half
with codeword A and the high half with codeword B, and the beat is presented with B.

Size
~~~~

The estimates below come from synthesis at the slow corner without scan. Scan adds about 15 um2 to each
flop, and the figures exclude the encoder and the partition's other units.

====== ======== ========= =============== ==============================================
LANES  Cells    Flops     Area (um2)      Largest units (cells)
====== ======== ========= =============== ==============================================
1      13,600   1,264     195,000         ``chien_forney`` 6,200, ``codec_rx`` 2,800
2      22,000   1,838     316,000         ``chien_forney`` 2 x 6,100, ``codec_rx`` 3,000
====== ======== ========= =============== ==============================================

The port register, the payload line and the output register hold 960 of the flops at one lane
(320 + 3 x 128 + 256), and 1,344 at two (320 + 3 x 256 + 256).

No run record holds the synthesis behind these estimates. On the frozen RTL the per-unit breakdown of
commit 6536640, whose RTL is that of 4639dbe, gives the decoder 14,006 cells and 1,264 flops, 218,835 um2
with every flop at its scan size, and ``chien_forney`` 4,130 cells (*Per-unit area breakdown*, section
Attempt 2).

Encoder
~~~~~~~

``codec_encoder`` is combinational. The parity of a codeword is the remainder of m(x) x^4 by g(x), a
fixed XOR network over the 16 payload bytes (about 1,600 cells, 2.5 ns of logic). ``codec_tx`` has one
encoder, which takes codeword A of a beat in one cycle and codeword B in a later one, and holds the
parity of A in a 32-bit register between them (section Partition control). The encoder is placed
between the record path's registers.
