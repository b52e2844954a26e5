Numerics
========

Each tile computes attention for one query row. For every block of 32 keys it
forms 32 scores with the dot unit, updates a running max, turns the scores into
probabilities with exp2, requantizes them to MXFP8 and runs them back through
the dot unit against the transposed V. The 64 FP32 accumulator words and the
running sum are rescaled whenever the max rises, and at the end of the group
each word is divided by the running sum and sent out as BF16.

Every rounding below happens exactly once, at the place named, and nowhere
else. The Python model in ``model/attn_model.py`` is the executable form of
this chapter and decides any question of bit patterns. The RTL must match its
results bit for bit, and its traces (``model/trace_row.py``) give every
intermediate value of a row for debugging.

Formats
-------

======  =====================================================================  ===================
format  encoding                                                               special values
======  =====================================================================  ===================
E4M3    sign, 4 exponent bits (bias 7), 3 mantissa bits, subnormals 0.fff x    0x7F and 0xFF NaN,
        2^-6, largest 448 (0x7E), no infinity                                  no Inf
E8M0    value 2^(code - 127)                                                   0xFF NaN
FP32    IEEE binary32                                                          IEEE
BF16    upper 16 bits of FP32                                                  IEEE
======  =====================================================================  ===================

All FP32 and BF16 arithmetic rounds to nearest even, keeps subnormal inputs and
results (there is no flush to zero) and overflows to infinity. Q and K carry
one E8M0 scale per 32 dims, so a row of 64 has two. A row d of the transposed V
carries one scale for its 32 keys.

Block dot product
-----------------

The dot unit takes 32 E4M3 elements a_i and b_i with scales sa and sb and
returns::

    RNE_FP32(S x 2^-18 x 2^(sa - 127) x 2^(sb - 127)),  S = sum of a_i b_i in units of 2^-18.

Every E4M3 value is an integer multiple of 2^-9, and 448 is 229,376 units, so
one element needs 18 bits of magnitude. A product is then a multiple of 2^-18
no larger than 448^2 = 200,704, which is 52,613,349,376 units and below 2^36.
One product therefore spans 2^-18 to 2^17 in 36 bits. The sum of 32 products
stays below 32 x 2^36 = 2^41, and 32 x 448^2 (1,683,627,180,032 units) is
above 2^40, so the sum needs all 41 magnitude bits plus a sign. We carry it as
a 42-bit two's-complement integer, which makes the sum exact in every case and
independent of the order of the adder tree.

A narrower window does not work. With q = (448, 448, 2^-9, 0, ...) and
k = (448, -448, 2^-9, 0, ...) the exact sum is 2^-18 (S = 1), and any window
that drops the bottom bits to make room for 32 x 448^2 returns 0.

The scaled sum is rounded once to FP32. An exact zero (S = 0) gives +0, and a
nonzero sum that underflows gives a zero of its own sign. The result overflows
to infinity when S x 2^(sa + sb - 272) rounds above the FP32 range.

Scores and running max
----------------------

The score of key j is s_j = fp32_add(r0, r1), where r0 is the block result
over dims 0 to 31 (Q scale 0, key scale 0) and r1 over dims 32 to 63 (Q scale
1, key scale 1).

The running max m is updated with the scores in key order. For a group's first
block m starts as s_0, and for every score, m takes s_j when s_j > m. The
comparison is numeric, so +0 and -0 are equal and the earlier one stays, and a
NaN never wins. The block max bm is found the same way over the block alone.
We call the max before the block m_old (it does not exist for a first block)
and after its last score m_new.

exp2 to BF16
------------

The tile evaluates 2^x for x <= 0 with a 33-entry table and a first-degree
polynomial. It has three uses, always with an FP32 subtract (RNE) in front:

- p_j = exp2(fp32_sub(s_j, m_new)) for every key,
- pmax = exp2(fp32_sub(bm, m_new)) for the block scale,
- r = exp2(fp32_sub(m_old, m_new)) for the rescale of a later block.

The steps are:

1. X = floor(1024 x), computed exactly from the FP32 value and clamped below at
   -131072 (so every x < -128 clamps). Both zeros give X = 0.
2. n = X >> 10 (arithmetic shift, so a floor), f = X & 1023, i = f >> 5 and
   t = f & 31.
3. y = T[i] + (((T[i+1] - T[i]) t + 16) >> 5). The table entries are
   T[k] = floor(2^(k/32) x 32768 + 1/2) for k = 0 to 32, so T[0] = 32768 and
   T[32] = 65536, and y always lies between 32768 and 65492.
4. The BF16 significand is y >> 8, rounded to nearest even on the low 8 bits.
   A carry to 256 gives 128 and n + 1.
5. p = significand / 128 x 2^n, or +0 when n <= -127 before the carry.

The model derives the 33 constants by an exact integer root (``EXP2_TABLE``),
and the RTL holds the same constants. For x >= -126 the result is within a
relative 2^-7 of 2^x, and below that it is 0. It never exceeds 1.0, is
monotonic in x, and is exactly 1.0 for x = 0.
The last point matters because r must be exactly 1.0 when the max did not
change, so a block that leaves the max alone does not disturb the accumulator.

A NaN argument gives +0. A positive argument cannot occur, because m_new is at
least every score of the block and m_old. The model clamps it to X = 0.

Requantization
--------------

The 32 probabilities of a block are requantized to one MXFP8 block before they
meet V. The scale follows the OCP conversion rule ("OCP MX Standard for
Low-Precision Compute", sections 2 and 3): the shared exponent is
floor(log2 of the largest magnitude) minus the largest exponent of the element
format, which is 8 for E4M3. The largest probability is pmax, which equals
max p_j because exp2 and the subtract are both monotonic. With e the unbiased
exponent of pmax, the scale code is::

    code = max(e + 119, 0),

and every element is::

    q_j = E4M3_RNE_SATURATE(p_j x 2^(127 - code)),

rounded to nearest even on the E4M3 grid with subnormals kept, where anything
that rounds above 448 becomes 448. When pmax is 0 the code is 0 and every q_j
is 0. Since p <= 1, the code never exceeds 119 and never reaches 0xFF, which
the review article on the OCP MX scaling formats (section "MX scale factor
format: E8M0") defines as NaN for the whole block.

In the block that holds the running max, pmax = 1.0 and its q is exactly 256
(0x78). In a block below the max, a pmax with a significand above 1.75 is clipped to
448, which is the usual loss of the OCP rule at the top of a binade.

The block sum for the running sum is S_p = RNE_FP32(sum of q_j x
2^(code - 127)), the q_j summed exactly.

P times V and the accumulator
-----------------------------

Value beat d carries row d of the transposed V and its scale. The block output
is o_d = block dot product of (q_0 ... q_31, code) with (V row d, V scale d),
by exactly the rule of the score path.

The first block of a group loads the accumulator by a select::

    acc_d = o_d,  l = S_p.

Every later block rescales and adds, with two roundings each (multiply, then
add)::

    acc_d = fp32_add(fp32_mul(acc_d, r), o_d),  l = fp32_add(fp32_mul(l, r), S_p),

where r is the BF16 result of exp2 widened to FP32. The first block must not
multiply by r = 0 instead. A word that the previous group left at infinity, or
the all-ones pattern of power-up (a NaN), would give Inf x 0 = NaN, and that
dim would come out NaN in every row of a clean group with no flag to explain
it. With the select the accumulator needs no reset.

Divide
------

Each result is out_d = RNE_BF16(acc_d / l), the exact quotient rounded once,
with subnormals kept. At the end of a group l is at least 1, because the block
that holds the final max adds exactly 1.0 for its max key and every later block
has r = 1.0. A quotient that rounds above the BF16 range becomes infinity
without flagging the row. That needs an accumulator word of at least
(2 - 2^-8) x 2^127. A quotient of exactly (2 - 2^-8) x 2^127 lies halfway
between the largest BF16 value and 2^128 and rounds to even, which is
infinity. The bench covers this boundary in group 18 of the corners case,
where a running sum of 1 + 2^-9 places finite accumulator words one FP32 unit
below the tie, on it and above it.

NaN rows
--------

A row is NaN for a group when any of these events happens in that group:

=========  =====================================================================
event      cause
=========  =====================================================================
nan        NaN element or 0xFF scale in the row's own Q, seen when a key beat
           uses it
nan        NaN element or 0xFF scale in any K or V of the group, which every
           row sees
overflow   a block result, a score, an accumulator word or the running sum
           becomes infinite
=========  =====================================================================

All 64 results of such a row are then 0x7FC0. Values computed after an event
are not specified. The model uses 0x7FC00000 for every NaN it produces, but the
RTL need not match any intermediate value of a flagged row.

Events of a group's last block are still leaving the pipeline when the next
group's first key beats arrive, so a single flag would move a NaN across the
boundary in either direction. The tile keeps two flags indexed by group parity.
Every event carries the parity of its group, and the first key beat of a group
clears the flag of its own parity.

Worked example
--------------

A row is in the second block of its group with m_old = 2.0. The block max is
3.0, so m_new = 3.0 and r = exp2(-1.0): X = -1024, n = -1, f = 0, y = 32768,
so r = 0.5 (0x3F00) exactly.

Key 3 has s_3 = 2.6 (0x40266666). The subtract gives x = -0.40000010
(0xBECCCCD0), so X = -410, n = -1, f = 614, i = 19 and t = 6. The table gives
y = 49452 + ((1083 x 6 + 16) >> 5) = 49655. Its top byte is 193 and the low
byte 247 rounds it up to 194, so p_3 = 194/128 x 2^-1 = 0.7578125 (0x3F42),
against 2^-0.4 = 0.75786.

The key at the block max has p = 1.0, so pmax = 1.0, e = 0 and the code is 119.
p_3 x 2^8 = 194 lies between the E4M3 neighbours 192 and 208 and rounds to
192 (0x74). A key with s = 1.25 has p = 0.296875 and lands exactly halfway
between 72 and 80 at 76, and the tie goes to the even mantissa, 80 (0x6A).
Those three keys alone would give S_p = (256 + 192 + 80) x 2^-8 = 2.0625, and
the running sum becomes l x 0.5 + 2.0625.

Where the rules live
--------------------

=================================  =============================================
rule                               function in ``model/attn_model.py``
=================================  =============================================
E4M3 and E8M0 decode               ``e4m3_units``, ``e4m3_value``, ``e8m0_value``
one rounding to FP32 or BF16       ``fp32_round``, ``bf16_round``
block dot product and its window   ``block_dot``
FP32 add, subtract, multiply       ``fp32_add``, ``fp32_sub``, ``fp32_mul_bf16``
running max and block max          ``trace_row`` with ``fp32_greater``
exp2, table and polynomial         ``exp2_steps``, ``EXP2_TABLE``
requantization and block sum       ``requantize``, ``e4m3_round_saturate``,
                                   ``block_sum``
accumulate and first-block select  ``trace_row``
divide                             ``bf16_divide``
NaN rows                           ``trace_row`` (its ``events``)
groups in sequence                 ``trace_cluster``, ``run_cluster``
=================================  =============================================

``python3 -m unittest model.test_model`` checks the model against these rules,
against Python's own FP32 arithmetic and against the committed bench vectors in
``tests/cases/``.
