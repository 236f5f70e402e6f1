Scoring and background loop
---------------------------

Each pixel is scored against the background statistics of the bin two earlier. Scoring (``ddp_score``) forms the
residual e = x − μ, its six products eᵢeⱼ and the squared Mahalanobis distance d² = eᵀPe with P = Σ⁻¹, and
compares d² with the exclusion and detection thresholds. The moment accumulator (``ddp_moments``) sums e and eᵢeⱼ
over the pixels of a bin that were not excluded. At the end of the bin the factorization unit (``ddp_factor``) folds
these sums into exponentially weighted statistics, factors the covariance as LDLᵀ with three reciprocals and forms
the inverse. The result is a coefficient set, which the scoring stages copy at bin boundaries.

The reference model is ``model/background.py``. It is bit-exact with the RTL for every value that this chapter
names, and its function ``run`` gives d², the exclusion flag and the detection flag of every pixel and the forced
fold events of a stream.

Bins and coefficient sets
~~~~~~~~~~~~~~~~~~~~~~~~~

A bin is 32 columns of one line. Bins are numbered j = 0, 1, 2, ... in stream order from the start of a swath, 64
to a line and continuing across lines. Bin j is always scored with the coefficient set that ends with bin j − 2,
whatever the gaps in the pixel stream. Each scoring stage that holds part of the set copies the new set at the clock
edge where the last pixel of bin j − 1 leaves that stage, and holds it for the whole of bin j. Bins 0 and 1 are scored
with the start-up set.

Only full bins are numbered. When a line ends early (a marker error), its last bin has fewer than 32 pixels. We
score that short bin with the set of the next numbered bin, drop its sums, leave the forced-fold run as it was and do
not advance the bin number. With every numbered bin full, bin j + 2 cannot start earlier than 33 cycles after the
end of bin j, so the loop below always has its budget.

Each set carries the number of the last bin that the factor processed (folded or not), modulo 2¹⁶, and the number of
folds it contains, saturating at 2. An assertion in ``ddp_score`` checks for every pixel in S0 that a bin j ≥ 2 is
scored with a set whose number is j − 2. It holds by design on any stream, so it fails only when the factor is late.

A set holds:

.. list-table::
   :header-rows: 1

   * - field
     - format
     - used in
   * - mean Mᵢ, one per channel
     - 17-bit signed, 1/16 LSB, less the rounding bias 2^(aᵢ−1) when aᵢ > 0
     - S0
   * - scale aᵢ, one per channel
     - 0 to 10
     - S0
   * - mantissas p₀₀, p₁₀, p₁₁, p₂₀, p₂₁, p₂₂
     - 14-bit signed, largest diagonal in [2¹², 2¹³)
     - S3
   * - exponent E
     - 13 to 24
     - S5
   * - folds, number of the last bin
     - 0 to 2, 16 bits
     - S5, assertion

Number formats
~~~~~~~~~~~~~~

We scale each channel so that its residual has a standard deviation of 16 to 32 units. The residual of channel i is
kept in units of 2^(aᵢ−4) LSB, written e′. The scale comes from the channel's variance, so the multipliers of S1 to S4
stay narrow for any background, from a flat channel to one with a standard deviation of 2,048 LSB. The same units
hold for the bin sums, the scaled covariance and P. All shifts are arithmetic and round toward minus infinity unless a
rounding constant is added, and every saturation is to the signed (or unsigned) range of the width given.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - definition
   * - residual e′ᵢ
     - 13 bits signed
     - (16xᵢ − Mᵢ) >> aᵢ, clipped to [−4095, 4095]
   * - product sᵢⱼ
     - 25 bits signed
     - e′ᵢe′ⱼ, exact
   * - term tᵢⱼ
     - 32 bits signed
     - (pᵢⱼ · sᵢⱼ) >> 6
   * - sum R
     - 35 bits signed
     - t₀₀ + t₁₁ + t₂₂ + 2(t₁₀ + t₂₀ + t₂₁)
   * - d² (``sc_d2``)
     - 24 bits, Q20.4
     - 0 if R < 0, else min(R >> (E − 10), 2²⁴ − 1); 2²⁴ − 1 if any e′ was clipped
   * - bin sums Sᵢ
     - 18 bits signed
     - Σ e′ᵢ over retained pixels
   * - bin squares Qᵢⱼ
     - 24 bits signed
     - Σ sᵢⱼ over retained pixels, saturated when the bin closes
   * - count n
     - 6 bits
     - retained pixels, 0 to 32
   * - state mean μᵢ
     - 24 bits unsigned, Q12.12
     - factor state
   * - state covariance Σᵢⱼ
     - 30 bits unsigned (diagonal), 31 bits signed
     - factor state, 1/256 LSB²
   * - scaled covariance cᵢⱼ
     - 16 bits signed, saturated
     - Σᵢⱼ shifted right by aᵢ + aⱼ − 4 (left when negative), units 1/16 e′²
   * - reciprocal r
     - 21 bits unsigned
     - about 2²⁸/d for a pivot d in 1/16 e′²
   * - full inverse Pᵢⱼ
     - 25 bits signed
     - units 2⁻²⁴ per e′²

The residual is rounded to the nearest unit because the set's mean already carries the bias 2^(aᵢ−1). A residual that
clips means that the residual eᵢ is at least 128 standard deviations of its channel, so the true d² is at least 2¹⁴ and we
saturate d² rather than compute it.

The thresholds are compared with the 24-bit d² after the shift, so a pixel is excluded when d² ≥ EXCL_THRESHOLD and
detected when d² ≥ DETECT_THRESHOLD. In S5 the hardware forms R − (T << (E − 10)) for both thresholds in the
carry-save tree and takes each decision from the sign. For integers the two forms agree exactly, because
R ≥ T·2ˢ holds exactly when ⌊R/2ˢ⌋ ≥ T. The shift of d² itself happens in the output stage S6, which feeds only the
labeler.

Error bounds
~~~~~~~~~~~~

* The truncation of the nine terms costs less than 9 · 2⁶ units of R, which is below 0.07 in d² because E ≥ 13. The
  output shift adds less than 1/16.
* The residual is rounded to half a unit, which is 1/32 of a standard deviation at most, so near a threshold of 16 the
  error from the mean is about 2% of d².
* The mantissas carry 13 bits for the largest diagonal. A channel whose variance sits at the pivot floor while another
  is at 1,024 e′² loses up to 6 of those bits on the smaller entries.
* The reciprocal is within 2⁻¹⁵ of 2²⁸/d in relative terms, plus one unit.

We compare the distance that the hardware reports with the exact quadratic form eᵀΣ⁻¹e of the set's own mean and
covariance. How far it strays depends on the determinant of the channels' correlation matrix. Sampled with the
reference model's arithmetic (``tests/d2_error.py``) over 40,000 random backgrounds (channel spreads of 2 to 128 LSB, random correlations,
1.6 million pixels with an exact d² of 16 to 2,000), the error beyond 0.25 reached at most the following share of
d²:

.. list-table::
   :header-rows: 1

   * - determinant
     - d² of 16 to 2,000
     - d² of 1,000 to 2,000
   * - 0.2 or more
     - 3.2%
     - 0.8%
   * - 0.1 to 0.2
     - 4.3%
     - 1.4%
   * - 0.05 to 0.1
     - 16%
     - 15%
   * - below 0.05
     - 88%
     - 87%

When the determinant is 0.2 or more, the distance stays within 0.25 + 3.2% of the exact quadratic form, and within
0.25 + 0.8% from d² = 1,000 up. Near d² = 16 the rounding of the residual sets the error, and at large d² the 14-bit
mantissas of P set it. Below a determinant of about 0.1 a pivot of the factorization can fall under the floor of
16 e′², and the clamp then makes the hardware report d² too low, by up to 16% at 0.05 to 0.1 (11 of the 3,430
backgrounds in that band) and by most of d² below 0.05. The model test "d2 within 0.25 + 0.4%" covers the
background pixels of one set, whose determinant is about 0.7.

Scoring stages
~~~~~~~~~~~~~~

The stages advance every cycle with a valid bit, so a pixel leaves S5 exactly five cycles after it entered S0 and
the detection stream follows the pixel stream with a fixed latency of seven cycles (``px_valid`` to ``sc_valid``).

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - set fields
   * - S0
     - 16xᵢ − Mᵢ, shift by aᵢ, clip
     - Mᵢ, aᵢ
   * - S1, S2
     - six products sᵢⱼ in two-stage multipliers
     -
   * - S3, S4
     - six terms pᵢⱼsᵢⱼ in two-stage multipliers, truncated by 6 bits
     - pᵢⱼ
   * - S5
     - carry-save sum of the nine terms with −T·2^(E−10) for each threshold, decisions from the carries, pixel count
       of the moments accumulator with both next states ready
     - E, folds, thresholds
   * - S6
     - R >> (E − 10) with saturation, output registers ``sc_*``
     - E

The thresholds shifted by E − 10 are formed in S4 from S4's copy of the line settings and of E, and registered into
S5 with the pixel, so S5 holds no barrel shifter.

Start-up and exclusion
~~~~~~~~~~~~~~~~~~~~~~

A swath start (``px_sos``) and a core reset both restart the loop. The first pixel of the swath defines the start-up
set: Mᵢ = 16xᵢ − 8, aᵢ = 4, P = 0, E = 24 and no folds. Bins 0 and 1 are therefore centred on that pixel in whole
LSB, which is exact and never clips. The factor's state mean is set to the same pixel.

Detection and exclusion are enabled for a bin when the set that scores it contains two folds. In a stream with no
skipped bins this is bin 3, because bin 3 is scored with the set that ends with bin 1. Until then every pixel is
retained and ``sc_detect`` is 0, while ``sc_d2`` still reports the computed value.

A pixel is retained in the moments when it is not excluded, or when its bin is forced. A bin is processed when it
closes:

* a forced bin is folded with every pixel, the run restarts at 0 and ``ev_forced_fold`` pulses in the cycle after
  the bin closes;
* otherwise a bin whose count n is 0 or below retain_min (FORCE_FOLD[21:16]) is not folded and the run (saturating at
  255) grows by one;
* otherwise the bin is folded and the run restarts at 0.

When the run is R (FORCE_FOLD[7:0]) or more after a bin, the next numbered bin is forced. R = 0 turns forced folds
off. Because the next bin's first pixel reaches S5 at least one cycle after the bin closes, the accumulator knows the
flag in time.

Each bin's sums carry the parity of their swath. When a new swath starts, the factor abandons a fold in progress and
discards any later sums of the previous swath, so that a fold of the old swath never lands in the new one. Those
folds could only have served bins that the old swath no longer has.

Settings
~~~~~~~~

Every stage uses the settings copy of the line that its pixel belongs to (the copy is taken at column 0). For a fold
we use the settings of the bin's own line: k for the fold and retain_min and R for the skip and run decisions, all
taken from S5 as the bin's last pixel passes. A forced flag decided at the last bin of a line applies to the first bin
of the next line. FORGET values 1 to 12 give k directly, and 0 and 13 to 15 act as 12.

Moment accumulator
~~~~~~~~~~~~~~~~~~

The accumulator reuses e′ from S0 and sᵢⱼ from S2 through a delay line to S5, so it needs no multiplier. Its sums are
centred on the mean of the set that scored the bin and are in that set's units.

The exclusion decision is ready late in S5, so we keep it away from the wide sums. The accumulator holds every
retained pixel of the bin except the latest. The latest pixel's e′ and sᵢⱼ wait one cycle in pending registers
together with a registered retain flag, and they are added to the sums in the next cycle, whether or not a pixel
arrives then. The decision therefore drives only the retain flag, the pixel count and the fold and run decisions.
For the count and those decisions both next states (with and without the pixel) are ready in S5, and the exclusion
carry selects one.

A closed bin stays in the accumulator for one cycle, and the next pixel starts from zero. In that cycle the factor
takes S and Q, each formed as the sums plus the pending terms (Q saturated to 24 bits on the way), n, the set's
scales aᵢ, k, the fold or skip decision and the swath parity.

Fold
~~~~

The fold weight is α/n with α = 2⁻ᵏ. A table gives w = round(2¹⁶/n) for n = 1 to 32, and the shifts by k apply α.
With S and Q centred on the scoring mean, the fold of a bin into the state is

* mean offset, fine: mf = (Sᵢ·w) shifted right by 8 − aᵢ (Q12.12, 26 bits saturated);
* mean offset, coarse: mc = (Sᵢ·w) >> (16 − aᵢ) (Q12.4, 17 bits saturated);
* spread: qᵢⱼ = (Qᵢⱼ·w) shifted right by 16 − aᵢ − aⱼ (1/256 LSB², 32 bits saturated);
* μᵢ′ = μᵢ + (mfᵢ >> k), saturated to 24 bits unsigned;
* Σᵢⱼ′ = (Σᵢⱼ − (Σᵢⱼ >> k)) + (qᵢⱼ >> k) − ((mcᵢ·mcⱼ) >> 2k), saturated to the state widths with the diagonal
  clamped at 0.

This is Σ′ = λΣ + (α/n)Q − (α/n)²SSᵀ with λ = 1 − 2⁻ᵏ. The first fold after a start uses α = 1 and λ = 0, so it loads
the bin's own mean (the start pixel plus S/n) and covariance (Q/n − (S/n)(S/n)ᵀ). Because the sums are centred on the
scoring mean, which lags the state by one fold, the mean follows a step with the error recursion
εⱼ₊₁ = εⱼ − αεⱼ₋₁. Its roots have magnitude √α at most, so it settles for every k ≥ 1.

The new set's scale is aᵢ = min(10, max(0, ⌊(b − 9)/2⌋)), where b is the bit length of Σᵢᵢ′. This keeps the scaled
variance cᵢᵢ below 2¹⁴ (1,024 e′²) and, when aᵢ > 0, at or above 2¹² (256 e′²). The set's mean is
Mᵢ = m − 2^(aᵢ−1) for aᵢ > 0 and Mᵢ = m otherwise, with m = min((μᵢ′ + 128) >> 8, 65535).

Factorization and inverse
~~~~~~~~~~~~~~~~~~~~~~~~~

The pivots are clamped to [256, 65535] inside the reciprocal unit. The floor is 16 e′², so a flat channel, whose
variance is 0 and whose scale is 0, is treated as having a standard deviation of 1/4 LSB. Every reciprocal is then at
most 2²⁰, which bounds P. A pixel that moves a flat channel by 1 LSB gets d² ≈ 16 and is excluded, and a move of
2 LSB is detected.

The reciprocal of a clamped pivot d with bit length p + 1 is

* f = d << (16 − p), in [2¹⁶, 2¹⁷);
* y₀ = table[(f >> 9) mod 128], with table[i] = round(2²⁵ / (2¹⁶ + 512i + 256));
* y₁ = (y₀ << 10) − ((f · y₀²) >> 16);
* r = y₁ shifted right by p − 10 (left when negative).

With the scaled entries c₀₀ ... c₂₂ the chain is written with the squares and t formed while the reciprocals run:

.. list-table::
   :header-rows: 1

   * - value
     - definition
   * - r₀
     - recip(c₀₀)
   * - u
     - (((c₁₀·c₁₀) >> 8) · r₀) >> 20
   * - l₁₀, l₂₀
     - (c₁₀·r₀) >> 12, (c₂₀·r₀) >> 12, 22 bits saturated (Q.16)
   * - v, w
     - (c₂₀·l₁₀) >> 16, (c₂₀·l₂₀) >> 16
   * - d₁, t, e₂
     - c₁₁ − u, c₂₁ − v, c₂₂ − w, 18 bits saturated
   * - r₁
     - recip(d₁)
   * - tt
     - (t·t) >> 8, 23 bits unsigned saturated
   * - d₂
     - e₂ − ((tt·r₁) >> 20), 18 bits saturated
   * - r₂
     - recip(d₂)
   * - l₂₁, lr₁
     - (t·r₁) >> 12 (22 bits), (l₁₀·r₁) >> 16 (24 bits), saturated
   * - a₀₀
     - r₀ + ((l₁₀·lr₁) >> 16), 25 bits saturated
   * - g₂₀
     - ((l₁₀·l₂₁) >> 16) − l₂₀, 22 bits saturated
   * - gg, ll, gl
     - (g₂₀·g₂₀) >> 16, (l₂₁·l₂₁) >> 16, (g₂₀·l₂₁) >> 16, 24 bits signed, saturated
   * - P₀₀, P₁₁, P₂₂
     - a₀₀ + ((gg·r₂) >> 16), r₁ + ((ll·r₂) >> 16), r₂
   * - P₁₀, P₂₀, P₂₁
     - −lr₁ − ((gl·r₂) >> 16), (g₂₀·r₂) >> 16, −((l₂₁·r₂) >> 16)

This is d₁ = c₁₁ − c₁₀²r₀, t = c₂₁ − c₂₀c₁₀r₀ and d₂ = c₂₂ − c₂₀²r₀ − t²r₁, with P = L⁻ᵀD⁻¹L⁻¹. Every P entry is
saturated to 25 bits. For the scoring copies, let B be the bit length of max(P₀₀, P₁₁, P₂₂) less 13. Then
pᵢⱼ = Pᵢⱼ >> B saturated to 14 bits, and E = 24 − B. Since r ≥ 2¹², B lies in 0 to 11.

Factor schedule
~~~~~~~~~~~~~~~

The factor has ``MULT_COUNT`` = 2 shared multipliers (``ddp_mult``, 24 × 22 bits, two stages), one reciprocal unit
(``ddp_recip``, four stages, pipelined), two fold adders, two scale shifters, two general adders, a mean adder and the
state and set registers. The multiplier's first stage encodes b in radix-4 Booth digits and reduces the eleven
partial products to a sum word and a carry word of 46 bits in five levels of 3:2 compressors. Its second stage adds
the two words, applies the operation's shift and saturates to the width of the destination, so the factor stores
products without further logic. The step is held one-hot, and every operand comes straight from a register through
an AND-OR multiplexer. The multiplexer's source selects, like the shift and saturation width of each product, are
decoded from the next step and registered one step ahead, so the step bits are not on the operand paths. A product issued in step s can be used in step s + 2, and a reciprocal issued in step s in
step s + 4. An adder result can be used in the next step.

The multiplier also applies the forgetting shifts of the fold. The products qᵢⱼ and mfᵢ are shifted k places further
and saturated to 32 − k and 26 − k bits, which gives exactly sat(x) >> k, and the products mcᵢ·mcⱼ are shifted by 2k.
In the first fold these extra shifts are zero. The fold adders therefore add three terms without a shifter, and each
channel scale is taken from the same sum, beside the clamp.

Counting from the last pixel of bin j in S0 at cycle t, the sums reach the factor in step 0 (cycle t + 6). The first
pixel of bin j + 2 can reach S0 at t + 33 and S3 at t + 36, so the mean must be in the shadow set during step 26 and
P during step 29. The schedule below writes P into the shadow set at the end of step 27 and the mean at the end of
step 16. The mean has its own adder, which also forms the set means Mᵢ.

.. list-table::
   :header-rows: 1

   * - step
     - multiplier 0
     - multiplier 1
     - adders
     - reciprocal
     - mean adder
   * - 0
     - S₀·w → mc₀
     - S₁·w → mc₁
     - λΣ₀₀, λΣ₁₁
     -
     -
   * - 1
     - Q₀₀·w → q₀₀
     - Q₁₁·w → q₁₁
     - λΣ₁₀, λΣ₂₂
     -
     -
   * - 2
     - mc₀·mc₀
     - mc₁·mc₁
     - λΣ₂₀, λΣ₂₁
     -
     -
   * - 3
     - mc₁·mc₀
     - Q₁₀·w → q₁₀
     -
     -
     -
   * - 4
     - S₂·w → mc₂
     - Q₂₂·w → q₂₂
     - Σ₀₀′ and a₀, Σ₁₁′ and a₁
     -
     -
   * - 5
     - Q₂₀·w → q₂₀
     - Q₂₁·w → q₂₁
     - Σ₁₀′
     - r₀ from Σ₀₀′ and a₀
     -
   * - 6
     - mc₂·mc₂
     - mc₂·mc₀
     - c₁₀, c₁₁
     -
     -
   * - 7
     - c₁₀·c₁₀
     - mc₂·mc₁
     -
     -
     -
   * - 8
     - S₀·w → mf₀
     - S₁·w → mf₁
     - Σ₂₂′ and a₂, Σ₂₀′
     -
     -
   * - 9
     - u
     - l₁₀
     - Σ₂₁′, c₂₀
     -
     -
   * - 10
     - S₂·w → mf₂
     - l₂₀
     - c₂₁, c₂₂
     -
     -
   * - 11
     - v
     -
     - d₁
     -
     - μ₀′
   * - 12
     - w
     -
     -
     - r₁
     - μ₁′
   * - 13
     -
     -
     - t
     -
     - μ₂′
   * - 14
     - t·t
     -
     - e₂
     -
     - M₀
   * - 15
     -
     -
     -
     -
     - M₁
   * - 16
     - tt·r₁
     - l₂₁
     -
     -
     - M₂
   * - 17
     - lr₁
     -
     -
     -
     -
   * - 18
     - l₁₀·l₂₁
     - ll
     - d₂
     -
     -
   * - 19
     - l₁₀·lr₁
     -
     -
     - r₂
     -
   * - 20
     -
     -
     - g₂₀
     -
     -
   * - 21
     - gg
     - gl
     - a₀₀
     -
     -
   * - 23
     - gg·r₂
     - ll·r₂
     -
     -
     -
   * - 24
     - gl·r₂
     - g₂₀·r₂
     -
     -
     -
   * - 25
     - l₂₁·r₂
     -
     - P₀₀, P₁₁
     -
     -
   * - 26
     -
     -
     - P₁₀, B from max(P₀₀, P₁₁, P₂₂)
     -
     -
   * - 27
     -
     -
     - six mantissas and E into the shadow set
     -
     -

The critical chain is r₀ (steps 5 to 9), u, d₁, r₁ (12 to 16), tt·r₁, d₂, r₂ (19 to 23), the products with r₂ and
the adds after them. The slack is one cycle for P and nine cycles for the mean. A stall of the pixel link only adds
slack. A bin that is skipped takes one step, in which the factor rewrites the shadow set's number.

With ``MULT_COUNT`` = 1 the 38 products alone need 38 issue steps, more than the 29 available, so the bins would
have to widen to 64 columns, which gives 32 more cycles. With ``MULT_COUNT`` = 3 the fold's products finish two steps
earlier, but the chain from r₀ onward is unchanged and saves one cycle at most. The RTL implements the schedule for
``MULT_COUNT`` = 2 only. The parameter exists, and any other value stops elaboration.

Unit boundaries
~~~~~~~~~~~~~~~

The three units exchange the following groups of signals. All are registered at their source except
``mo_excluded``, which is the S5 decision itself, and ``bin_sums`` and ``bin_squares``, which are the accumulator plus
the pending terms of the last pixel (``bin_squares`` saturated to 24 bits).

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - when
   * - ``ddp_factor``
     - ``ddp_score``
     - ``set_mean``, ``set_scale``, ``set_p``, ``set_exponent``, ``set_folds``, ``set_tag``
     - shadow set, copied by each stage at a bin boundary
   * - ``ddp_score``
     - ``ddp_factor``
     - ``start_valid``, ``start_pixel``, ``start_swath``
     - first pixel of a swath in S0
   * - ``ddp_score``
     - ``ddp_moments``
     - ``mo_valid``, ``mo_excluded``, ``mo_e``, ``mo_s``, ``mo_bin_end``, ``mo_line_end``, ``mo_sos``, ``mo_scale``,
       ``mo_swath``, ``mo_forget``, ``mo_force_run``, ``mo_retain_min``
     - every pixel in S5
   * - ``ddp_moments``
     - ``ddp_factor``
     - ``bin_valid``, ``bin_sums``, ``bin_squares``, ``bin_count``, ``bin_scale``, ``bin_forget``, ``bin_fold``,
       ``bin_swath``
     - one cycle after a full bin's last pixel in S5
   * - ``ddp_moments``
     - ``ddp_events``
     - ``ev_forced_fold``
     - one cycle after a forced bin's last pixel in S5

Vectors of channels or pairs are packed with channel 0 (or pair 00) in the low bits. The pair order is 00, 10, 11,
20, 21, 22.

Clock gating
~~~~~~~~~~~~

Each loop unit reports ``busy`` to its clock gate at the top. ``ddp_score`` is busy while a pixel is in S0 to S6 or
arrives, ``ddp_moments`` while a pixel reaches S5 or a bin is being handed over, and ``ddp_factor`` from a hand-over or a
swath start until its shadow set is written. Each unit keeps its state unchanged while its clock is stopped.

Size and timing
~~~~~~~~~~~~~~~

We synthesise each loop unit alone as the flow does (Yosys with ``read_slang``, ``SYNTH_ARGS = -noabc``,
``SYNTH_OPERATIONS_ARGS = -booth`` with no extra adder map, an empty ``ADDER_MAP_FILE`` and ABC's area script on the
ss, 100 C, 1.60 V library of sky130_fd_sc_hd). The netlist is timed in OpenSTA at the same corner with a 12.5 ns
clock, 0.375 ns of setup uncertainty and a 5% late derate. ABC's buffers are removed as at the floorplan, and
``repair_design`` buffers the netlist on a rough global placement. The delays count pin loads but no wires. We budget
10.0 ns for a register-to-register path, which leaves room for placement wires and the scan multiplexers.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - worst path
     - from, to
   * - ``ddp_score``
     - 34,044
     - 2,234
     - 9.0 ns
     - S1 product (``e1`` to ``square_low``)
   * - ``ddp_moments``
     - 3,763
     - 460
     - 5.8 ns
     - pending terms to sums (``pending_retain`` to ``squares``)
   * - ``ddp_factor`` (with two ``ddp_mult`` and ``ddp_recip``)
     - 29,924
     - 2,336
     - 9.8 ns
     - fold adder (``phase`` to ``cov``)
   * - ``ddp_mult``, one instance
     - 4,625
     - 210
     - 6.0 ns
     - second stage
   * - ``ddp_recip``
     - 4,487
     - 137
     - 7.3 ns
     - Newton step partial products (``y0_square`` to ``high_product``)

In ``ddp_factor`` the multiplier operand paths (operand select to ``product_sum`` and ``product_carry``) take up to
9.5 ns. With the three units joined, the worst path is a multiplier operand path at 9.7 ns, and the S5 decision
reaches the accumulator's registers in 8.1 ns (``ddp_score`` to ``run`` in ``ddp_moments``). No path is over
budget, but the margin of the fold adders and the operand paths is 0.2 to 0.5 ns. On these paths
``repair_design`` strings chains of buffers along the nets of high fanout (the saturation decision of a fold adder,
the operand bits and the Booth digit selects), and no timing repair was run.

All three units are still larger than planned (16,000 to 20,000 cells for the scoring pipeline,
3,000 for the accumulator and 6,000 to 9,000 for the factor). The factor's two multipliers and reciprocal unit take
13,600 cells of its 29,924.
