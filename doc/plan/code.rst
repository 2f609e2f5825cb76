Code
====

Each beat carries two RS(20,16) codewords over GF(2^8), shortened from RS(255,251). The field is built on
the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) with alpha = 0x02. The code is systematic, and its
generator has the consecutive roots alpha^0 to alpha^3::

    g(x) = (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3) = x^4 + 0x0f x^3 + 0x36 x^2 + 0x78 x + 0x40

Device d (0 to 19) carries the coefficient of x^(19-d), so its position value is X_d = alpha^(19-d).
Devices 0 to 15 hold payload bytes 0 to 15 and devices 16 to 19 hold the parity, which is the remainder of
m(x) x^4 divided by g(x). Device 16 holds the x^3 coefficient of the parity.

=================== ===================== =====================================================
Item                Bits                  Contents
=================== ===================== =====================================================
device d in a beat  [16d+15:16d]          symbol of codeword A in [16d+7:16d], codeword B above
lane payload        [127:0]               byte k (device k) in [8k+7:8k]
decoded beat        [255:0]               lane 0 (codeword A) in [127:0], lane 1 in [255:128]
=================== ===================== =====================================================

A symbol is erased when its device is set in the failed-device mask or its flag in ``chC_rx_erase`` is
high. Both codewords of a beat share the erasure set, so one erasure locator serves both codewords.

Decoding
--------

A codeword with f erasures and e errors is corrected when f + 2e <= 4. For each codeword the decoder
works as follows:

1. Syndromes S_j = r(alpha^j) for j = 0 to 3, where r(x) has the symbol of device d at x^(19-d).
2. Erasure locator Gamma(x), the product of (1 + X_d x) over the erased devices. With f > 4 the codeword
   is uncorrectable.
3. Forney syndromes T(x) = S(x) Gamma(x) mod x^4.
4. Berlekamp-Massey over the 4 - f values T_f to T_3, giving the error locator sigma(x) and its linear
   complexity L (the LFSR length that the algorithm tracks, not the degree of sigma).
5. The codeword is uncorrectable when f + 2L > 4.
6. Chien search: Psi(x) = sigma(x) Gamma(x) is evaluated at X_d^-1 for the 20 devices. The codeword is
   uncorrectable unless the number of devices found is exactly f + L.
7. Forney: Omega(x) = S(x) Psi(x) mod x^4, and the value added to the symbol of each device found is
   e_d = X_d Omega(X_d^-1) / Psi'(X_d^-1). The factor X_d comes from the first root alpha^0.

An uncorrectable codeword keeps its received payload. The status bits per codeword are:

- ``uncorrectable``, as set in steps 2, 5 and 6.
- ``corrected``, when the codeword is not uncorrectable and some syndrome is nonzero.

An erased device that returned the right data therefore leaves ``corrected`` low, and such a beat is not
counted in CORRECTED and not rewritten by the scrub.

Why the rule uses L
-------------------

The degree of sigma can be lower than L. When the Forney syndromes used by step 4 read (t, 0, ..., 0)
with t nonzero, Berlekamp-Massey ends with sigma = 1 and L = 1. A rule on the degree would see no error
and find exactly the f erasure roots, so it would accept a word that lies outside the radius. With f = 0 that
is a syndrome vector (S0, 0, 0, 0), which would be reported as corrected with the data unchanged. Such
words exist for f = 0, 1 and 2, with 4, 3 and 2 errors.

The radius test of step 5 also catches f = 3 with one error, where T_3 alone gives L = 1. With only the root
count of step 6, 17 of the 255 error magnitudes at a given device produce four roots at device positions.
One of them returns the right data by chance, and 16 return wrong data marked as corrected.

Uniqueness of the decision
--------------------------

The outputs depend only on the received word and the erasure set, so the RTL must match the model bit
for bit whatever its arithmetic:

- L is the linear complexity of the sequence T_f to T_3, which is a property of the sequence. Every
  correct LFSR synthesis, the inversionless Berlekamp-Massey included, returns the same L.
- When 2L <= 4 - f the shortest LFSR is unique, so sigma is fixed up to a nonzero factor. Its roots, and
  the ratio Omega / Psi' of step 7, do not change with that factor.
- When 2L > 4 - f the codeword is flagged in step 5, before sigma is used.
- When step 6 passes, the f + L roots are distinct and deg(Psi) <= f + L, so every root is simple and
  Psi' is nonzero at it.

The decoder is therefore a bounded-distance decoder. If some codeword lies within f + 2e <= 4 of the
received word, it is the only one (the minimum distance is 5), its error locator is sigma with L = e, and
Forney returns it. If none does, step 5 or 6 flags the codeword. The inversionless solver of the RTL must
carry the length register L to the decision, and its degree must never stand in for L.

Reference model
---------------

The model in ``model/`` is written in Python with the standard library only. Its decoder (``rs_code.py``)
follows the steps above, and the queue model (``bank_queues.py``) follows the flagged-entry rule of the
Moundou-EDAC interface, section Queues and banks. ``make -C model check`` runs three checks in under 20
s, and ``make -C model vectors`` writes the vector files.

The decoder check compares every output of the model with a brute-force decoder on about 19,000
codewords from a fixed seed. The brute-force decoder tries every set of e <= (4 - f) / 2 unerased devices
together with the erased ones, solves the error values from the four syndromes by Gaussian elimination,
and keeps each consistent solution. It fails if two codewords are found. The cases are random correctable
words for every f and e, every magnitude of one error beside three erasures, one erasure with two errors,
the collapsed Forney syndromes above for f = 0, 1 and 2, f = 5 and more, words one or two errors beyond the
radius, and random words. ``make -C model mutants`` decodes with three faulty rules, each of which must
make the check fail.

============================================== ======= ==========
Decoder rule                                   Cases   Mismatches
============================================== ======= ==========
as specified                                   18,975  0
degree of sigma in place of L                  18,975  608
root count only, no radius test                18,975  772
Forney without the factor X_d                  18,975  8,869
============================================== ======= ==========

The queue check runs 400 random sequences of 2,000 pushes, pops and sticky-bit clears on one bank, with
random split points and stray requesters, against the flag rule restated on the queue contents. It compares
the data, empty responses, ``tuser``, FLAGS, LEVEL and DROPS after every operation. The third check
regenerates the vectors and fails when the files in ``tests/cases/`` differ from them.

Test vectors
------------

================= ======= ============================================================================
File              Lines   Fields (hex, separated by spaces)
================= ======= ============================================================================
``rs_decode.hex`` 2,070   beat[319:0], erase[19:0], payload[255:0], corrected[1:0], uncorrectable[1:0]
``rs_encode.hex`` 458     payload[255:0], beat[319:0]
================= ======= ============================================================================

Bit l of the two status fields belongs to lane l. The decode file holds clean beats, erased devices with
intact data, 1,000 correctable mixes, the sweep of 255 magnitudes at f = 3 with one error on codeword A and
again on codeword B, f = 1 with two errors, the collapsed Forney syndromes, f = 5 and above, words beyond
the radius, and random words. Comment lines name each group. The codeword beside a special case is always
correctable with the same erasure set. Every codeword written is first checked against the brute-force
decoder. The encode file holds the all-zero and all-one payloads, a walking one over 256 bits and 200
random payloads.
