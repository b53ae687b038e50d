Dematcher engine arithmetic
===========================

The engine runs the dematcher of the interface specification (section
"Dematcher arithmetic") with registers of fixed width. It keeps the range R
and the last 16 bits of the low end in a window, and it holds back the bits
that a later carry can still change. This chapter derives the widths and
bounds that you need to build it. The big-integer form in
``model/firn_model.py`` is normative. The window scheme described here is
``model/engine_reference.py``, and ``model/test_model.py`` checks the two
against each other.

Fixed-point arithmetic
----------------------

For the remaining total N and a cumulative count C the boundary is
F(C) = floor(C x Q(N) / 2^7), with Q(N) = ceil(2^23 / N). Because
N x Q(N) lies between 2^23 and 2^23 + N - 1, and N - 1 is below 2^7, F(N) is
exactly 2^16. One more count raises F by at least floor(Q(N) / 2^7), which is
at least floor(2^16 / N) = 512 for N up to 128.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Bits
   * - Q(N)
     - 65,536 (N = 128) to 2^23 (N = 1)
     - 24
   * - F(C)
     - 0 to 2^16
     - 17
   * - R between steps
     - 2^15 to 2^16 - 1
     - 16
   * - R x F(C)
     - below 2^32
     - 32, bits 31:16 give lo or hi
   * - lo, hi
     - 0 to R
     - 16
   * - remaining counts, N
     - 0 to 128
     - 8 each

A step whose remaining composition holds a single label changes nothing,
because F(C_lo) = 0 and F(C_hi) = 2^16 give lo = 0 and hi = R. The 128th
amplitude is always such a step.

Shifts per step
---------------

With R at least 2^15 and F(C_hi) - F(C_lo) at least 512, the new range is
hi - lo >= floor(R x 512 / 2^16) >= 256, because floor(a + d) - floor(a) is
never less than floor(d). The bound is reached at N = 128 by a label with
count 1 and R = 2^15. Seven doublings take 256 to 2^15, so a step shifts at
most 7 times. The specification allows for 8, so a shifter sized for 8 is
safe, but its eighth stage never acts.

Window, carry and outstanding group
-----------------------------------

Each block context holds the registers below.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Content
   * - R
     - 16
     - range
   * - W
     - 16
     - window, the last 16 bits of the low end
   * - c
     - 1
     - carry out of W, not yet passed on
   * - lead
     - 1
     - first bit of the outstanding group
   * - P
     - 8
     - number of ones that follow the lead, 0 to 245
   * - e
     - 8
     - shifts so far, 0 to 246
   * - n0 to n3
     - 8 each
     - remaining counts

Bit p of the output has weight 2^-p, so the data bits are positions 1 to k.
After e shifts, W holds positions e to e + 15 and the lead stands at position
e - P - 1. The low end of the specification is then
low = (X x 2^(P+1) + G + c) x 2^16 + W, where X is the value of the bits
already flushed and G = lead x 2^P + 2^P - 1 is the value of the group.

For each amplitude you add lo to W. A carry out of bit 15 sets c. Then, for
each shift, bit 15 of W (call it b) leaves the window, and W and R double:

- If b = 0 or c = 1, the group is flushed as the bit lead + c followed by P
  copies of 1 - c. A new group starts with lead = b and P = 0, and c clears.
- Otherwise P grows by one.

The first group's lead stands at position -1, and the first bit out of W is
the integer bit at position 0. Both are always 0, because the interval stays
inside [0, 1), and you discard them. Bits at positions above k are dropped.

Why a carry stops at the lead
-----------------------------

Let V = (G + c) x 2^16 + W be the group and window with the pending carry. The
engine keeps the invariant

    V + R <= 2^(P+17)

which says that the top of the interval, seen from the group, never passes
the next value of the flushed bits. It holds at the start, where
V + R = 2^15. Adding lo and setting R to hi - lo lowers V + R by R - hi. A
shift that grows the group doubles V + R and raises P by one. A shift that
flushes the group leaves V + R = 2 (W + R). With c = 0 that flush happens
only for b = 0, so W is below 2^15, and R is below 2^15 whenever you shift.
With c = 1, the add that set c left W + R equal to the old W + hi - 2^16,
below 2^16 because the old W + R was below 2^17, and later adds only lower
it.

Three facts follow:

1. G + c is below 2^(P+1), so a group whose lead is 1 never meets a carry. A
   carry turns a lead of 0 into 1 and the ones into zeros, and goes no
   further. A flushed bit never changes.
2. After a carry W + R stays below 2^16 until the next shift, so no second
   carry arrives before it and one carry bit is enough.
3. The group can grow over the whole block. P is less than e, and e is at
   most 246. The final interval is R x 2^-(15+e) wide with R below 2^16, and
   for every composition it is wider than 2^-245.65 (log2 of
   128! / (32!)^4 is 245.51, and the floors cost at most 0.14 bits more).

Long runs come from ordinary inputs. With u = 2^k - 1 the group holds k - 1
ones until the tail, and with u = 2^(k-1) + 1 (profile 42, 36, 28, 22 at
k = 240) a carry ends a run of 238 ones. A flush can therefore release up to
246 bits at once, all equal after the lead, so you must write a run as a
value and a length rather than bit by bit.

The tail
--------

The 128th amplitude narrows nothing. It must still check its label against
the one count that is not zero, and a mismatch makes the block a misfit.

No carry is pending when the block ends. The last step that narrows the
interval takes the last copy of a label a while m copies of one other label b
remain, so N = m + 1. If a is below b, lo = 0 and no carry occurs. If a is
above b, hi = R and the new range is below R / N + 2, which is under 2^15 for
N of 3 or more, so the step shifts and passes its carry on. For N = 2,
F(1) = 2^15 and the new range is ceil(R / 2), which would need R = 65,535 to
avoid a shift. That R never reaches N = 2, because the step at N = 3 leaves
at most 43,691 or an even value after shifts.

The tail applies the final rule to the group and window. Let s = 15 + e - k
and r = V mod 2^s. The rule takes the ceiling when r is not zero and
2^s - r < R. Its test c < 2^k never fails on its own, because an accepted
ceiling lies below low + R, which is at most 2^(15+e).

.. list-table::
   :header-rows: 1

   * - s
     - Cut at position k
     - Round up when
     - Then
   * - 0 or less
     - below the window
     - never
     - write group and window, zeros up to k
   * - 1 to 15
     - inside W
     - any of the low s bits of W is set
     - add 2^s to W with its low s bits cleared
   * - 16 to P + 16
     - inside the group, at or below the lead
     - W + R > 2^16
     - lead becomes 1, the ones become 0
   * - P + 17 or more
     - above the lead
     - never
     - nothing, every data bit is flushed

For s up to 15, 2^s - r is below 2^15, so only r = 0 keeps the floor. For s
from 16 to P + 16, the bits of V between 16 and s - 1 are group ones, so
2^s - r = 2^16 - W. For s of P + 17 or more, any ceiling is at least the next
value of the flushed bits, which lies above low + R by the invariant. In every
row the result stays below V + R, so the ceiling changes only the group and
the window, and a carry out of W enters the group exactly as a step's carry.

With k at most max_k the final interval is at most 2^-k wide and at least
2^-e wide, so e >= k and s >= 15. The rows with s below 15 arise only for a k
above max_k, which the specification accepts.

After rounding, the tail writes the lead, P copies of the bit that follows
it (1, or 0 after a round-up into the group) and the bits of W up to position
k, and zeros from k up to the end of word 3.

Blocks that do not fit
----------------------

You check the profile when the block reads its table entry. The four 8-bit
counts are added in 10 bits and must give exactly 128, and k must be at most
240. The all-zero word that a BIST run leaves fails this check, so you never
look up a reciprocal for N = 0.

At every amplitude, a label whose remaining count is zero makes the block a
misfit. You must catch it before the step, because it gives R = 0 and the
renormalization would never end. A misfit block stops its arithmetic, and its
result is four zero words with ``res_misfit`` high. It keeps its context and
its place in the output order, so no other block moves.

A sequence that fits but that the matcher never produces (two labels swapped
by an uncorrectable frame) needs no special handling. Its interval may hold no
multiple of 2^-k, and the rule then takes the floor. ``tests/cases/misfit.hex``
has such blocks, including intervals that end exactly on a multiple of 2^-k,
where the ceiling must be refused.

Checked figures
---------------

``model/test_model.py`` runs the window reference against the big-integer
definition on about 1,750 blocks (random and boundary inputs, swapped and
shuffled labels, misfits, invalid profiles, k above max_k). It fails on any
mismatch or broken property.

.. list-table::
   :header-rows: 1

   * - Property
     - Bound
     - Largest seen
   * - shifts in one step
     - 7
     - 7
   * - carries between two shifts
     - 1
     - 1
   * - outstanding run P
     - 245
     - 239
   * - run ended by a carry
     - 245
     - 238
   * - shifts in one block, e
     - 246
     - 246
   * - carry into a flushed bit, or ceiling past the group
     - never
     - never
