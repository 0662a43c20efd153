.. ----------------------------------------------------------------------------
.. spec.rst  function, numbers and schedule of the precoder
.. ----------------------------------------------------------------------------

=======================================
Seamount-NSP functional specification
=======================================

1. Function
===========

For every subband the block receives the coupling matrix G (8 receive
directions by 64 transmit antennas) and the channel rows h_u of 8 users, where
user u receives y_u = h_u x for a transmit vector x. It returns a 64 by 8 weight
matrix W whose column u is the precoder of user u, with G W = 0 and with W
close to the regularized zero-forcing precoder inside the null space of G.

The coupling buffer holds A = G^H (word i is row i of A, the conjugated column
i of G). The channel buffer holds C with C[i][u] = h_u[i], as received. The
algebra below uses exact arithmetic. Section 2 and later sections give the
rounding.

1. Eight Householder reflectors H_k = I - 2 u_k u_k^H (k = 0..7, ||u_k|| = 1,
   u_k[i] = 0 for i < k) reduce A to upper triangular form,
   H_7 ... H_0 A = R. Then Q = H_0 H_1 ... H_7 and A = Q R.
2. The projected channels are P = rows 8..63 of Q^H conj(C). Column u of P is
   Q_N^H h_u^H, where Q_N is columns 8..63 of Q, so P = Heff^H for the effective
   channel Heff = H Q_N (8 by 56).
3. The Gram matrix is M = P^H P = Heff Heff^H (8 by 8, Hermitian).
4. The null-space weights are W' = c P (M + lambda I)^-1 (56 by 8), where the
   real factor c sets the output norm (section 8).
5. The weights are W = Q [0; W'], with eight zero rows on top.

Because rows 8..63 of Q^H A are zero, G W = A^H Q [0; W'] = R^H [0; W'] = 0
for every input, including a rank-deficient G. The received signals are
H W = c M (M + lambda I)^-1, which tends to c I as lambda goes to zero.

A Householder vector is built from the column x = (A[k][k], ..., A[63][k]) of
the partly reduced matrix. With rho = abs(x_0), sigma = ||x|| and the phase
ph = x_0 / rho (ph = 1 when x_0 = 0), the vector is v = x + ph sigma e_0,
||v||^2 = 2 sigma (sigma + rho), and u_k = v / ||v||. A zero column gives
u_k = 0, so H_k is the identity.

The register LAMBDA holds lambda in the scalar format of section 2, bits
[25:18] exponent and [17:0] mantissa, in units of the Gram matrix of the raw
integer channel samples (H H^H with the 16-bit inputs taken as integers). Its
reset value is 0 (zero forcing). The engine uses the value captured when the
last input beat of the subband is accepted.

2. Number formats
=================

Every stored matrix is 16-bit two's-complement I and Q with one block exponent
per matrix. Lane products are exact, accumulation is 44-bit two's complement,
and every lane write-back rounds half to even and saturates each part to
[-32768, 32767]. The formats are listed in the table below, where a stored
integer X stands for the value X times its scale.

============  =============  ==================================================
quantity      storage        scale
============  =============  ==================================================
A (input)     cbuf           1 (raw integers)
A (stored)    cbuf           2^sA after the first QR write-back
C             hbuf           1 (raw integers)
P             pbuf           2^sC
u_k           vbuf           2^-14 (Q1.14, 16384 = 1.0)
t             lane register  scale of the matrix being updated
M16           Gram scratch   2^(2 sC + g)
L16           Gram scratch   2^(sC + g/2 - 8)
T16           Gram scratch   2^(-sC - g/2 - eT)
L16 of M16    span scratch   as L16
T16 of M16    span scratch   2^(-sC - g/2 - 14)
u16           span scratch   2^-8 (coefficient on an earlier user)
B16           Gram scratch   2^(-2 sC - g - 2 eT + sB)
B'16          Gram scratch   chosen so that P16 B'16 / 2^w is the output scale
W'            ubuf           output scale, ||W'||_F = 2^15
W             output         output scale, ||W||_F = 2^15
============  =============  ==================================================

The block exponents sA, sC, g, eT, sB and the weight shift w are integers that
the scalar unit computes at run time (section 7). The scalar format (18-bit
mantissa m in [2^17, 2^18), 8-bit exponent e, value m 2^(e-144), zero as
m = 0, e = 0) and its operations are those of the scalar unit model
(model/scalar.py). Its conversions and arithmetic truncate. Its reciprocal and
reciprocal square root are table interpolations within one unit of the last
place.

Rounding happens at exactly these points:

* every lane write-back (round half to even, then saturation), section 3,
* every scalar operation (truncation or table), section 5,
* the input writer's conjugation of G, where -32768 becomes +32767.

3. Lane
=======

3.1 Arithmetic
--------------

A lane op takes operand A (16-bit complex) and operand B (16-bit complex),
either of which may be conjugated, and forms the exact product p = A B. The
conjugate of an imaginary part of -32768 is +32768, which the lane carries
exactly. In square mode operand A is conj(B), so p = abs(B)^2 is real. The op
then forms

    v = base + p, or v = base - p when the op negates,

where base is zero, the op's accumulator acc[slot], or the addend D (a 16-bit
complex element, optionally conjugated) times 2^a. Every part of v is a 44-bit
two's-complement integer. The schedule guarantees that no sum leaves that
range, so the lane needs no overflow handling.

An op may write v into acc[slot]. An op with write-back forms

    r = saturate16(round_half_even(v / 2^b))

separately for I and Q and writes r to its destination. The shift is
b = clamp(b0 - E, 0, 63) when the op takes its shift from the scalar bus and
b = b0 otherwise, where b0 is the op's constant shift and E the bus exponent
(section 4). The addend shift is a = a0 + E or a = a0 in the same way, and
never leaves [0, 31] in the schedule.

3.2 Registers
-------------

With L lanes a memory word's element e is handled by lane e mod L in slot
floor(e / L), so a word takes S = ceil(8 / L) slots (two at four lanes). Each
lane holds the registers below, one of each per slot.

==========  ======  ===========================================================
register    bits    use
==========  ======  ===========================================================
acc[s]      2 x 44  accumulator of the dot product or sum of slot s
v           2 x 44  stage-2 result, the input of the write-back rounding
O[s]        2 x 16  write-back result of slot s, memory write element
R[s]        2 x 16  write-back result kept as an operand (t, numerators)
==========  ======  ===========================================================

A write-back to O[s] also presents element l + L s of the memory write word.
O[s] and R[s] are both valid operand B sources, which is how a fused pass feeds
an updated element back into a dot product. An op names its element slot
(element, O and R) and its accumulator separately.

3.3 Pipeline
------------

An op is issued in its operand cycle t, in which the element bus and the
lane's own operand B and addend registers capture their sources. The op uses
the scalar bus (mantissa, exponent, flag) as it is in cycle t+1, so a fixed
command issued in cycle t serves the ops issued from cycle t on. Stage 1 (partial products) is cycle t+1, stage 2 (compression, post-add,
accumulate, writes acc and v) is cycle t+2 and stage 3 (rounding, writes the
destination) is cycle t+3. A result is usable as an operand from cycle t+4. An
accumulator written by the op issued in cycle t is read as base by an op
issued in cycle t+1, so one slot can accumulate in every cycle. The scalar
unit reads acc or v of a lane from cycle t+3.

3.4 Op kinds
------------

The schedule uses the op kinds in the table below. "element" is element e of
the read word that the pass selects, "E" the element bus and "S" the scalar
bus. Every op kind uses the slot of its element.

=====  ===========  ===============  ========  ===  =====  ===========  =========
kind   operand A    operand B        base      neg  acc    write-back   dest
=====  ===========  ===============  ========  ===  =====  ===========  =========
NRM    square       element or Gram  0 / acc   no   write  no
FNRM   square       O                0 / acc   no   write  no
DOT    conj(E)      element          0 / acc   no   write  last, b      R
FDOT   conj(E)      O                0 / acc   no   write  last, b      R
UPD    E            R (t)            D 2^a     yes  no     b = 14       O
SCL    S            element, R, G    0         no   no     b            O, R, G
ONE    S            1                0         no   no     b - E        G
REF    S            element or 1     0         no   no     b - E        O
GRM    E            conj(element)    0 / acc   no   write  last, b - E  G
CHL    conj(E)      G                D 2^16    yes  write  last, 16     R
TRI    E            G                0 / acc   no   write  last, b - E  R
BIN    E            conj(G)          0 / acc   no   write  last, b - E  G
WGT    E            G                0 / acc   no   write  last, b - E  O
=====  ===========  ===============  ========  ===  =====  ===========  =========

"0 / acc" means base 0 on the first product of a sum and acc after it. "last"
means that only the last op of a sum writes back. G is the Gram scratch. UPD
takes the addend D from the read word element and CHL from the Gram scratch.
CHL also forms the Cholesky pivot, because for the pivot row its operands are
conj(L16_jk) and L16_jk. A ZRO op (no product, base 0) writes zero.
In the first pass over a raw matrix, DOT and UPD conjugate operand B and the
addend where section 6 says so.

4. Buses, operands and memories
===============================

The element bus E is a 2 x 16-bit register loaded in the operand cycle from
one element of a read word (any memory, optionally conjugated) or from one
entry of the Gram scratch. The scalar bus S is the to_fixed result register of
the scalar unit: a 16-bit signed mantissa M, an exponent E (10-bit two's
complement, value M 2^E) and a flag `one`. A scalar bus value stays until the
next to_fixed command. Operand A = S means the real value M. The span unit
(section 6.4) has a scalar bus of its own, the span bus, with mantissa and
exponent only.

Operand B "element" is element e of the read word of the memory that the pass
selects, "one" is 1 + 0j, and the REF op of section 6.2 takes the element when
`one` is clear and 1 + 0j when it is set.

Each memory wrapper serves one request a cycle. A read requested in cycle t
presents its word at the wrapper output from cycle t+3, and the word stays
there until the next read of that memory. A write requested in cycle t is in
the array at the edge that starts cycle t+2, so a read requested in cycle t+1
or later returns the new word. The write word is taken from the lanes' O
registers (element e from lane e mod L, O[floor(e / L)]) into a write
register at a cycle that the sequencer names, with the elements that the pass
leaves inactive set to zero, and the write request follows one cycle later.
The sequencer places capture and request so that no write meets a read on one
memory.

Each wrapper clocks its macro through a clock gate of its own, enabled by the
registered request, so the macro sees a rising edge exactly at the edge that
starts cycle t+2 for a request in cycle t and none in any other cycle. In
shift mode the gate's test enable (``scan_en``) keeps the macro clock running.

The Gram scratch holds a lower triangle of complex 16-bit entries G(r, c),
0 <= c <= r <= 7. A read of G(r, c) with r < c returns conj(G(c, r)) for a
Hermitian matrix and zero for a triangular one, as the pass states. Each lane
slot has a read port and a write port addressed by its own index
v = l + L s and the op's common index j, as G(v, j) or G(j, v).

5. Scalar unit
==============

The scalar unit (``nsp_scalar``) follows the bit-exact model model/scalar.py.
It holds 20 float registers, of which 0 to 3 read as zero, one, 1/sqrt(2)
(truncated) and the captured LAMBDA, and 8 integer registers for exponents and
shifts, of which 0 reads as zero. One command issues per cycle. The operations
that the schedule uses and their latencies are listed below. A result can be
the operand of a command issued that many cycles later.

=========  =======  ==========================================================
operation  cycles   function
=========  =======  ==========================================================
convert    2        to_float of a lane register times 2^immediate
add        2        sum, truncated
sub        3        difference, truncated, zero when negative
mul        3        product, truncated
rsqrt      4        reciprocal square root, rsqrt(0) = 0
recip      4        reciprocal, recip(0) = 0
pick       1        the second operand when the third is zero, else the first
scale      1        exponent plus an integer register plus the immediate
max        1        larger of two
fixed      1        to_fixed onto the scalar bus (onto the span bus with
                    destination 1), normalized or integer
exponent   1        integer: immediate plus or minus a float's exponent field
iadd       1        integer sum, the second term negated or shifted
ilimit     1        integer clamp against the immediate
=========  =======  ==========================================================

A convert reads one lane register, numbered l (S + 1) + s for acc[s] of lane
l and l (S + 1) + S for v of lane l (0 to 11 at four lanes), or L (S + 1) + a
for accumulator a of the span unit (12 and 13 at four lanes). The commands,
their registers and their cycles are fixed by the schedule generator
(model/schedule.py), which checks that every operand is the value it names
when it is read. The integer results reach the lanes through the bus exponent
E, loaded by a fixed command with the integer flag (mantissa 0).

6. Schedule
===========

The engine runs one fixed sequence of passes per subband. A pass walks rows of
a memory in a fixed order, and every row takes the same number of slots of
every lane. The pass list below is the contract. Section 9 gives the exact
cycles of every pass for four lanes. In the table, n rows is the row count,
slots the lane cycles per row at four lanes, and ops the op kinds per row.

6.1 Column norms (phase N)
--------------------------

===  ==========================  ======  =====  ================================
no.  pass                        rows    slots  ops per row
===  ==========================  ======  =====  ================================
N1   norms of A (cbuf, raw)      64      2      NRM for elements 0..7
N2   norms of C (hbuf, raw)      64      2      NRM for elements 0..7
===  ==========================  ======  =====  ================================

N1 reads row 0 first, and the scalar unit captures v of element 0 of row 0
(the square of A[0][0]) for reflector 0. After N1 the scalar unit reads the 8
accumulators, sets sA (section 7.1) and starts reflector 0 from the column
norm of column 0 (acc of element 0). After N2 it sets sC.

6.2 QR of A (phase Q), reflectors k = 0..7
------------------------------------------

Each reflector takes a build pass, a dot pass and an update pass (no dot or
update pass for k = 7).

========  =====================  ====================  =====  =================
pass      function               rows, in order        slots  ops per row
========  =====================  ====================  =====  =================
Qk.REF    write u_k to vbuf      8..63, then 0..7      1      one REF or ZRO
Qk.DOT    s_c = u_k^H a_c        8..63, then k..7      2/1    DOT, c = k+1..7
Qk.UPD    a_c -= u_k t_c, norm   k+1..63               3/2    UPD, c > k; FNRM
========  =====================  ====================  =====  =================

Qk.REF reads cbuf row i (i >= k) and writes u_k[i] as element i mod 8 of vbuf
word 8k + floor(i / 8). Row i > k is an SCL op x_i d (S = d, shift
b0 = -14, from the bus). Row k is a REF op x_k g, or 1 g when x_k = 0 (the
`one` flag). Rows i < k are ZRO. Rows 0..7 come last, row k last of all, so the
scalar g can be computed after d. Each vbuf word is written when its eight
rows are done, word 8k last.

Qk.DOT reads cbuf row i and vbuf word 8k + floor(i / 8) and puts
conj(u_k[i]) on E. Columns c = k+1..7 accumulate in their own slots (2 slots
for k <= 2, 1 for k >= 3). The last row writes back t_c = round(2 s_c) at the
matrix scale with b0 = 13 (b0 = 13, bus exponent -sA, for k = 0) into R.

Qk.UPD reads cbuf row i, does UPD for columns c > k with a0 = 14 (k = 0:
a0 = 14 with bus exponent -sA, so raw A is rescaled on its first write-back)
and writes the row back in place. Columns c <= k are never read again, and the
write sets them to zero, so no element has to pass through. The lane that holds
column k+1 also squares its own fresh result (FNRM from O) in a free slot. The
square of row k+1 (the pivot) is the first of the sum (base 0), and the scalar
unit captures it from v. The square needs a cycle of its own, because its
operand A is not the element bus, so a row takes one cycle per active update
slot plus one (3 cycles for k <= 2 and 2 for k >= 3 at four lanes). The square
of a row is issued in a later row, in the window in which its O register still
holds the result.

6.3 Projection (phase P)
------------------------

=========  ============================  =============  =====  ===============
pass       function                      rows           slots  ops per row
=========  ============================  =============  =====  ===============
P.DOT      s = u_0^H conj(c)  (hbuf)     0..63          2      DOT, conj B
Pk (0..6)  update by u_k, dot u_{k+1}    k..63          4      UPD x8, FDOT x8
P7         update by u_7                 7..63          2      UPD x8
=========  ============================  =============  =====  ===============

P0 reads hbuf and writes pbuf (conjugated addend, bus exponent -sC for the
addend and for the t of P.DOT). Pk for k >= 1 reads and writes pbuf in place.
A row takes four cycles: two UPD slots of row i, then the two FDOT slots of
row i-1, whose updated elements are then in O. One more row time at the end
carries the FDOT slots of the last row. The FDOT of row k adds zero, because
u_{k+1}[k] = 0. The last FDOT of a pass writes back t for the next pass.

6.4 Gram matrix (phase G)
-------------------------

=======  =================================  ======  =====  ===================
pass     function                           rows    slots  ops per row
=======  =================================  ======  =====  ===================
G.D      diagonal M_vv                      8..63   2      NRM x8
G.u      M_vu = sum P_iu conj(P_iv), v > u  8..63   2/1    GRM, v = u+1..7
=======  =================================  ======  =====  ===================

G.u runs for u = 0..6, with 2 slots for u <= 2 and 1 slot for u >= 3. After
G.D the scalar unit sets g (section 7.3), the floors and the cap (section
7.4), and the diagonal is written as M16_vv = round(M_vv / 2^g), one entry a
cycle (pass G.F). Every G.u writes M16_vu = round(M_vu / 2^g) into G(v, u).

While the Gram passes run, the span unit (``nsp_span``) forms the Cholesky
factor of M16 without lambda and from it the thresholds of section 7.4. It
is one lane of section 3 with its own operand A register, its own scalar
bus, a read port on the Gram scratch for M16, and a scratch of 36 entries
S(r, c), r >= c, in flip-flops. It issues at most one op a cycle from a table
of its own (260 ops at four lanes), independent of the lanes' passes. Column
j starts when column j - 1 is done, and its numerators when G.j has written
column j of M16. The ops of column j, in the order of the table below, read
and write entries of S. Column j of S then holds column j of the factor L16
of M16, and row j holds row j of its inverse T16.

======  ======================  ==========  =============  ===================
op      operand A x operand B   base        acc, shift     result
======  ======================  ==========  =============  ===================
PIVOT   conj(S(j,k)) S(j,k)     M16_jj 2^16 0, none        s_j, negated sum
CHOL    conj(S(j,k)) S(i,k)     M16_ij 2^16 0, 16          S(i,j), i > j
COEF    S(j,i) S(i,k)           0           0, 14          u16_jk in S(j,k)
SQUARE  abs(S(j,k))^2           0           1, none        q_j 2^16
SCALE   span bus x S(i,j)       0           b0 = -8        L16, S(i,j), i > j
DIAG    span bus x 1            0           b0 = -14       T16_jj in S(j,j)
ROW     span bus x S(j,k)       0, negated  b0 = -6        T16_jk in S(j,k)
======  ======================  ==========  =============  ===================

PIVOT and CHOL sum over k < j with the addend on the first product (an
addend alone for j = 0), and COEF sums over i = k..j-1, one k after the
other in ascending order, so that u16_jk replaces L16_jk only when no later
sum of the row needs it. SQUARE sums over k < j. The scalar unit reads s_j
and q_j, decides (section 7.4) and puts r_j = rsqrt(s_j), or zero for a user
that the span unit drops, on the span bus, from which SCALE, DIAG and ROW
take their shift (b = clamp(b0 - E, 0, 63)). Column 7 ends with its decision.

6.5 Cholesky, inverse and output scale (phase C)
------------------------------------------------

The Gram scratch is overwritten in place, in the order below.

1. Cholesky, for j = 0..7: CHL forms, for every row i >= j, the addend
   M16_ij 2^16 less the products L16_ik conj(L16_jk), k < j, and writes
   num16_ij = round(num / 2^16) into R. Row j gives the pivot p_j, which the
   scalar unit reads from the accumulator. The scalar unit computes
   r_j = rsqrt(p_j + lambda_g), or r_j = 0 when p_j is at or below its
   threshold f'_j (section 7.4). SCL writes L16_ij = round(num16_ij r_j 2^8) into
   G(i, j).
2. Diagonal of T: the scalar unit scales r_i by 2^eT and puts it on the bus
   (normalized), and ONE writes T16_ii = round(M 2^E) into G(i, i).
3. Rows of T, for i = 1..7: TRI accumulates sum over k of L16_ik T16_kj
   (k = j..i-1) for every j < i, writes num16 = round(sum / 2^(sh_i - 6)) into
   R, where r_i = M 2^-sh_i on the bus, and SCL writes
   T16_ij = round(-num16 M / 2^14) into G(i, j).
4. B diagonal: square ops form B_vv = sum over k >= v of abs(T16_kv)^2 in the
   accumulator of v. The scalar unit sets sB = max(0, E - 14), with E the bit
   length of the largest B_vv, and sums to_float(B_vv) for v = 0..7 in order
   into the trace.
5. B columns, for u = 0..7: BIN forms B_vu = sum over k >= u of
   T16_ku conj(T16_kv) for v >= u (T16_kv = 0 for k < v) and writes
   B16_vu = round(B_vu / 2^sB) into G(v, u).
6. Squares: square ops sum abs(B16_vu)^2 over u <= v into the accumulator of v
   (pass C.SL), and a second set forms abs(B16_vv)^2, one entry a cycle
   (C.SD). The scalar unit sums to_float of each set for v = 0..7 in order
   (lower sum and diagonal sum).
7. The scalar unit forms the weight norm and sets w and kappa (section 8).
   SCL writes B'16_vu = round(B16_vu kappa) into G(v, u) for v >= u.
8. ubuf words 0..7 are written as zero while the ubuf port is idle: the
   write register is captured with an all-zero mask in the first cycle of the
   C.K pass and the eight writes follow in the next eight cycles.

6.6 Weights in null space (phase W)
-----------------------------------

======  ===============================  ======  =====  ======================
pass    function                         rows    slots  ops per row
======  ===============================  ======  =====  ======================
W       W'_iv = sum_u P_iu B'_uv         8..63   16     WGT, u = 0..7, v = 0..7
======  ===============================  ======  =====  ======================

The pbuf word of row i stays on the read bus for the whole row. E carries
P_iu for u = 0..7 in turn, and slot s of lane l reads B'(u, v) with
v = l + L s. The last op of each sum writes W'16_iv = round(sum / 2^w) into O,
and the row is written to ubuf word i.

6.7 Map-back (phase M)
----------------------

=========  ============================  =============  =====  ===============
pass       function                      rows           slots  ops per row
=========  ============================  =============  =====  ===============
M.DOT      s = u_7^H w  (ubuf)           8..63          2      DOT
Mk (7..1)  update by u_k, dot u_{k-1}    k..63          4      UPD x8, FDOT x8
M0         update by u_0, to the output  0..63          2      UPD x8
=========  ============================  =============  =====  ===============

Mk reads and writes ubuf in place. Row k-1 needs no FDOT in Mk because it is
still zero. M0 does not write back. Its words go to the output streamer, one
word every two cycles, which the streamer sends as two beats each, so the 128
beats leave on consecutive cycles.

7. Turnarounds and block exponents
==================================

7.1 Matrix exponents
--------------------

sA is set from the largest column norm of the raw coupling matrix so that
every stored column norm stays below 2^14, and with it every element and every
t = 2 u^H a below 2^15. With E the bit length of the largest of the eight
44-bit column sums of squares,

    sA = clamp(ceil((E - 28) / 2), -13, 5),

and sC is set the same way from the channel norms. A unitary update keeps the
column norms, so no later write-back of A or P can saturate except by
rounding.

sC counts every user, a user that falls later in phase G (section 7.4)
included. A user that falls with a channel norm well above the others' sets
sC alone, and the projected channels of the other users then keep up to 2
bits fewer in pbuf than with that user's channel at zero. Section 12 gives
the accuracy that this costs; it is a known issue of this release.

7.2 Reflector turnaround
------------------------

The scalar sequence of reflector k is listed below, with c0 the cycle after
the last accumulate of the column norm N (three cycles after its issue).
R2 = to_float(rho^2, +1) and recip(R2) are computed earlier from the captured
pivot square.

=====  =========================  =======================================
cycle  command                    result
=====  =========================  =======================================
c0     F  = convert(N, +1)        2 N
c2     P  = mul(F, R2)            4 rho^2 N
c5     Q  = rsqrt(P)
c9     q  = mul(P, Q)             2 rho sigma
c12    V  = add(F, q)             ||v||^2
c13    W  = add(R2, q)
c14    D  = rsqrt(V)              d = 1 / ||v||
c15    Z  = mul(W, recip(R2))     1 + sigma / rho
c18    fixed(D)                   d on the bus
c19    G  = mul(D, Z)             g before the zero test
=====  =========================  =======================================

The first SCL op using d issues in c18, so its stage 1 is c19 and the
turnaround from the last accumulate (stage 2) is 20 cycles. For k = 0, N is
the column-0 sum of N1 and the pivot square the value captured from row 0.
Two picks then form g: K = pick(1/sqrt(2), 0, D) and g = pick(G, K, R2), so
that with rho = 0 the pivot row gets 1/sqrt(2) (or 0 for a zero column). The
fixed command of g carries the test flag on R2, which sets `one` when rho = 0.

7.3 Gram exponent and regularization
------------------------------------

After G.D the scalar unit forms lambda_s = LAMBDA 2^(-2 sC) and
X = max_v(M_vv) + lambda_s, and sets g = max(0, E(X) - 14), where E(X) is
the bit length of the integer part of X. Every entry of M16 + lambda_g I then
lies below 2^14 in magnitude, with lambda_g = lambda_s 2^-g.

g is set before the span decisions of section 7.4 and counts every user. A
user that falls with the largest diagonal entry of M sets g, and the entries
of M16 of the other users then keep up to 5 bits fewer than with that user's
channel at zero (section 12, a known issue of this release).

7.4 Cholesky turnaround and span decisions
------------------------------------------

A pivot at or below its threshold f'_j gives r_j = 0. The span unit (section
6.4) sets every threshold before the Cholesky of phase C reaches its user, in
the float register of r_j (F8 to F15): f'_j = 2 M16_jj when user j falls, a
value above any pivot of the user, and f'_j = 0 when it keeps its weights.

User j falls when its pivot s_j of M16 without lambda satisfies both

    s_j <= max(f_j, 1 + 2 q_j)    and    s_j <= c,

except that with c = 0 only a user with M16_jj = 0 falls. The terms, in units
of M16 and with d_j = M16_jj, are listed below.

==================  =========================================================
term                value
==================  =========================================================
span pivot s_j      pivot of the Cholesky of M16 over the earlier users that
                    the span unit keeps
coefficients q_j    sum over k of abs(u_jk)^2, u_j = row j of L16 times T16
floor f_j           d_j 2^-8
allowance           1 + 2 q_j
cap c               (M16_max + lambda_g) / 32 - lambda_g, with M16_max the
                    largest d_k, or 0 when that is negative
==================  =========================================================

The span pivot is the energy of user j's projected channel outside the span
of the earlier users that the span unit keeps, and u_jk are the coefficients
of the combination x of those users' channels that comes closest to it
(q_j = abs(x)^2). The span unit drops user j from its own factor (column j
of L16 and row j of T16 zero) when the first condition holds, whatever the
cap. The Cholesky of phase C works on M16 + lambda_g I, where the pivot of a
user in the span of the earlier users is lambda_g g_j (g_j as large as
abs(x)^2), so it cannot tell such a user from an independent one. The span
pivot can.

* The floor drops a user whose projected channel lies within about 3.6
  degrees of the span of the earlier users.
* The allowance covers the rounding of M16 to integers, half a unit in each
  entry. A user in the span of the earlier users has s_j = 0 in exact
  arithmetic and a residue of about 0.3 (1 + abs(x)^2) units in M16, which
  reaches tens of units along the weak direction of correlated users (27 at
  most in the sweep of section 12, at q_j near 150). Since (-x, 1) gives
  M16 a Rayleigh quotient of s_j / (1 + q_j), a user that falls by the
  allowance leaves M16 an eigenvalue below 2 units, an eigenvalue ratio of
  about 8,000 or more over the kept users.
* The cap bounds both: a user falls only where the eigenvalue ratio of
  M + lambda I is 32 or more, because its eigenvalue there is at most
  s_j + lambda_g <= (M16_max + lambda_g) / 32. Above LAMBDA of about
  M16_max / 31 the cap is zero and every user that is present keeps its
  weights, a user in the span of the others included.

An absent user (M_jj = 0) has s_j = 0 and falls at any LAMBDA. With r_j = 0,
column j of L, row and column j of T and of B, and the weights of user j are
zero, and eT and sB are set from the other users alone. The block exponents
sC and g, which are set before the span decisions, still count a user that
falls (sections 7.1 and 7.3).

The scalar sequence of column j of the span unit is listed below, with c0
the cycle in which the span pivot is read. F16 holds the cap, and F17 to F19
the values of the column. The commands take cycles that no other command
uses, and they end before the Cholesky of phase C reaches user j (5 cycles
before it for user 7 at four lanes).

====================================  ========================================
command                               result
====================================  ========================================
P = convert(span acc 0, -16)          s_j
Q = convert(span acc 1, -15)          2 q_j (j >= 1)
A = add(Q, one)                       allowance
B = max(A, f_j)
M = sub(P, B)                         span margin, zero when the unit drops j
C = sub(P, c)
Z = pick(C, f_j, c)                   f_j when c = 0
K = pick(Z, M, Z)                     zero when user j falls
D = scale(f_j, 9)                     2 d_j
f'_j = pick(zero, D, K)               threshold, into F8+j
R = rsqrt(P)
fixed(R), zero flag on M              r_j onto the span bus (j <= 6)
====================================  ========================================

The scalar sequence of pivot j of phase C is listed below, with c0 the cycle
in which the pivot is read.

=====  ============================  ==========================================
cycle  command                       result
=====  ============================  ==========================================
c0     P  = convert(acc, -16)        pivot p_j
c2     S  = add(P, lambda_g)         p_j + lambda_g
c3     m  = sub(P, f'_j)             margin m_j, zero when p_j <= f'_j
c4     R  = rsqrt(S)
c8     fixed(R), zero flag on m      r_j on the bus, zero when m_j = 0
c9     r  = pick(R, zero, m)         r_j into F8+j, zero when m_j = 0
=====  ============================  ==========================================

The fixed command in c8 serves the SCL ops of column j issued from c8, so the
turnaround is 10 cycles. Its zero flag (flag bit 1) puts zero on the bus when
the third operand is zero. The margin is formed while the rsqrt runs, so it
adds no cycle. F4 holds lambda_g from phase G on.

8. Output scale
===============

The output is normalized to ||W||_F = 2^15, within the norm error of
section 12. Q is unitary, so ||W||_F = ||W'||_F. The scale 2^15 keeps every
output part inside 16 bits, because no element of a column of W can exceed
the column norm, which is at most ||W||_F. Balanced users get column norms of
about 2^15 / sqrt(8) = 11,585 and elements of about 1,450 rms at 64 antennas.
Saturation can only come from rounding of a column that holds the whole norm
in one real or imaginary part, or from a norm above 2^15 (section 12).

The norm is taken from B = (M16 + lambda_g I)^-1 without forming W', through
trace(B M16 B) = trace B - lambda_g ||B||_F^2. In the integer scales of
section 2, with tr the trace sum of step 4 of section 6.5 and sq = 2 (lower
sum) - (diagonal sum) of step 6:

    nu    = sub(scale(tr, -2 eT), mul(lambda_g, scale(sq, 2 sB - 4 eT)))
    y     = scale(nu, g + 4 eT - 2 sB)          (= ||P16 B16||_F^2)
    k0    = scale(rsqrt(y), 15)
    w     = max(0, 126 - exponent(k0)), or 0 when k0 = 0
    kappa = scale(k0, w)

where scale(x, n) adds n to the exponent. kappa lies in [1/2, 1) and
B'16 = round(B16 kappa) stays below 2^14, and the weights pass shifts by w.
A user with r_j = 0 (section 7.4) has a zero row and column in B, so the norm
is set from the other users alone. The span decisions of section 7.4 keep
every user that lies in the span of the earlier users out of B up to the
cap, where its eigenvalue of about lambda_g would give trace B and
lambda_g ||B||_F^2 a common part of 1 / lambda_g that cancels. Above the cap
such a user keeps its weights, and lambda_g is then at least about
M16_max / 31, so that common part stays within a few times the rest of the
trace. With zero weights (every r_j zero) nu is
zero, kappa is zero and the output is zero. The norm error grows when
M + lambda I is ill-conditioned, because B16 holds the inverse with one block
exponent, and when lambda is far above the eigenvalues of M, because the
subtraction then cancels. Section 12 gives the norm error over these inputs.

9. Cycle counts and latency
===========================

The schedule generator (model/schedule.py) places every pass of section 6 at
the earliest cycle that respects the lane pipeline, the memory ports, the
scalar unit and every data dependency of sections 3 to 5, and prints the table
below. Engine cycle 0 is the cycle after ``start``, two cycles after the edge
that accepts the last input beat. A phase is counted from the last op of the
phase before it to its own last op.

==============================  ======  ======  ======  ======
phase                           L = 3   L = 4   L = 5   L = 6
==============================  ======  ======  ======  ======
N  column norms                    402     274     274     274
Q  QR of A                       2,862   2,386   2,498   2,608
P  projection                    2,991   2,002   2,002   2,002
G  Gram matrix                     994     714     770     826
C  Cholesky, inverse, scale        518     436     441     445
W  weights                       1,347     899     899     899
M  map-back                      2,946   1,972   1,972   1,972
first weight beat (engine)      11,872   8,559   8,732   8,902
engine busy cycles              12,064   8,687   8,860   9,030
latency L                       11,875   8,562   8,735   8,905
==============================  ======  ======  ======  ======

The block is built with four lanes, and its latency is frozen at
**L = 8,562** ``clk`` cycles: the first weight beat of a subband is on the
output port in the cycle that begins L edges after the edge that accepted the
subband's last input beat, for every subband and every data value. The other
127 beats follow on consecutive cycles.

The engine is busy for 8,687 cycles (engine cycles 0 to 8,686, the last being
the cycle in which the last beat is handed to the output streamer) and asserts
``start_ready`` from the next cycle. With input offered back to back, the
next last beat is accepted two cycles later and its engine cycle 0 follows two
cycles after that, so consecutive first weight beats are **8,691** cycles
apart. That is the expected value of ``FIGURE subband_cycles``, below the
limit of 10,000.

Three lanes miss the limit, and with S = 3 slots a lane would also need three
accumulators and three O and R registers. Five and six lanes are slower than four in this
schedule, because a word's eight elements still take two slots and the squares
of section 6.2 cost a cycle of their own. More lanes would only pay with a
schedule that spreads the products of several rows over the lanes, which this
one does not do.

10. Resets and idle behaviour
=============================

The engine starts a subband only on ``start`` and runs the fixed sequence to
its end. It holds no state from one subband to the next that reaches the
output: every memory word and Gram entry that a subband reads was written
earlier in the same subband, including ubuf words 0..7, which are written as
zero in phase C. The first subband after a reset therefore gives the same
output whatever the memories held.

A core reset (``rst``) stops the engine in any cycle. The sequencer returns to
idle, its requests, lane ops, scalar commands and beat strobes are zero from the
first cycle of reset, and ``start_ready`` is 0 during reset and 1 from the
first cycle after it. A subband that was being computed is lost and no further
beat of it leaves. The lane, scalar, Gram and span unit registers are reset too, although
no result depends on their content. A register-domain reset alone does not
affect the engine.

11. Control interface
=====================

The sequencer (``nsp_sequencer``) drives every engine control in the operand
cycle of the op or the cycle of the request, from registers. The signals are
listed below by group. The top connects them to the lanes (``nsp_lane``), the
Gram scratch (``nsp_gram``), the scalar unit (``nsp_scalar``), the span unit
(``nsp_span``), the memory wrappers and the output streamer.

11.1 Start and status
---------------------

============  ===  ============================================================
signal        dir  function
============  ===  ============================================================
start         in   pulse, a subband is complete; engine cycle 0 is the next cycle
start_ready   out  the engine is idle and accepts ``start``
busy          out  engine cycles 0 to 8,686 of a subband
============  ===  ============================================================

11.2 Memory requests
--------------------

The engine side of each memory is one request group. cbuf and hbuf name the
buffer pair that the top hands to the engine at ``start``.

==============================  ===  ===========================================
signal                          dir  function
==============================  ===  ===========================================
<m>_request, <m>_write          out  request and write, m = cbuf hbuf vbuf pbuf ubuf
<m>_address [5:0]               out  word address
write_capture                   out  load the write register from the O registers
write_mask [7:0]                out  elements kept at capture, the others are zero
==============================  ===  ===========================================

The write register feeds the write data of every memory. A write request in
cycle t writes the value the write register holds in cycle t.

11.3 Element bus
----------------

===========================  ===  ==============================================
signal                       dir  function
===========================  ===  ==============================================
element_load                 out  load E in this cycle
element_source [2:0]         out  0 cbuf, 1 hbuf, 2 vbuf, 3 pbuf, 4 ubuf, 5 Gram
element_index [2:0]          out  element of the read word, or Gram row
element_column [2:0]         out  Gram column
element_conjugate            out  load conj of the element
===========================  ===  ==============================================

11.4 Lane op
------------

Every lane receives the same op fields. Lane l acts only when its enable bit
is set, and a lane that does not act writes no register.

===========================  ===  ==============================================
signal                       dir  function
===========================  ===  ==============================================
op_enable [L-1:0]            out  lanes that act in this operand cycle
op_slot                      out  element slot s: element l + L s, O[s], R[s]
op_accumulator               out  accumulator used as base and written
op_a_source [1:0]            out  0 zero, 1 E, 2 S, 3 square (conj of B)
op_a_conjugate               out  conjugate operand A
op_b_source [2:0]            out  0 zero, 1 word element, 2 R, 3 O, 4 Gram,
                                  5 one, 6 word element or one by S flag
op_b_conjugate               out  conjugate operand B
op_word_source [2:0]         out  memory whose read word gives B and the addend
op_base [1:0]                out  0 zero, 1 accumulator, 2 addend
op_addend_source             out  0 word element, 1 Gram
op_addend_conjugate          out  conjugate the addend
op_addend_shift [4:0]        out  a0
op_addend_from_bus           out  a = a0 + E
op_negate                    out  subtract the product
op_accumulate                out  write v into the accumulator
op_writeback                 out  round v and write the destination
op_shift [6:0]               out  b0, two's complement
op_shift_from_bus            out  b = clamp(b0 - E, 0, 63)
op_destination [1:0]         out  0 O, 1 R, 2 Gram
op_word_broadcast            out  B and addend of every lane are one element
op_word_element [2:0]        out  that element, when broadcast is set
op_gram_index [2:0]          out  common Gram index j of the per-lane read
op_gram_orientation          out  0 G(v, j), 1 G(j, v); v = l + L s
op_gram_hermitian            out  0 zero above the diagonal, 1 conj of mirror
gram_write_index [2:0]       out  common index j of the write-back to Gram
gram_write_orientation       out  as op_gram_orientation, for the write-back
===========================  ===  ==============================================

The Gram read fields are valid in the operand cycle. The two Gram write fields
are valid in the cycle of stage 3 of the op that writes (operand cycle + 3),
because the read and write indices of one op differ (step 5 of section 6.5).
The build pass Qk.REF is the only user of op_word_broadcast: the lane that
holds element i mod 8 of the vbuf word takes element k of cbuf row i.

11.5 Scalar commands and beats
------------------------------

The scalar command port is that of ``nsp_scalar`` (operation, destination,
operands, lane register source, immediate, flags), one command per cycle, in
the sequences of section 7. The beat strobes below go to the output streamer.

===========================  ===  ==============================================
signal                       dir  function
===========================  ===  ==============================================
beat_valid                   out  a weight beat is presented in this cycle
beat_last                    out  the beat is beat 128
beat_slot                    out  the beat is O[beat_slot] of lanes 0..L-1
===========================  ===  ==============================================

At four lanes a beat is exactly one slot (elements 4 s..4 s+3), and M0 issues
its two slots on consecutive cycles, so the beats of a word are the O
registers of slot 0 and then slot 1, each in the cycle in which it is written.

11.6 Span unit ops
------------------

The span unit takes one op a cycle from its own table, in the operand cycle,
with the entries of section 6.4.

===========================  ===  ==============================================
signal                       dir  function
===========================  ===  ==============================================
span_enable                  out  an op in this operand cycle
span_kind [2:0]              out  0 PIVOT, 1 CHOL, 2 COEF, 3 SQUARE, 4 SCALE,
                                  5 DIAG, 6 ROW
span_first, span_last        out  first and last op of a sum
span_product                 out  PIVOT and CHOL take a product (clear for j = 0)
span_e_row, span_e_column    out  scratch entry of operand A, loaded into the
                                  unit's operand register
span_b_row, span_b_column    out  scratch entry of operand B
span_write_row, _column      out  scratch entry of the write-back
span_gram_row, _column       out  M16 entry of the addend, read from the Gram
                                  scratch in the operand cycle
===========================  ===  ==============================================

The unit holds the write entry for three cycles, so that the write-back of
stage 3 lands in it, and its scalar bus is loaded by the fixed commands with
destination 1 (section 5).

12. Accuracy
============

The bit-exact model is compared with a double-precision reference
(model/reference.py) that computes the same regularized zero-forcing precoder
on an exact null-space basis and scales it to the same norm. Leakage is
||G W||_F / (||G||_F ||W||_F), the RZF error is ||W - W_ref||_F / ||W_ref||_F,
and the norm error is abs(||W||_F / 2^15 - 1). Every figure of this section
was measured on the bit-exact model by model/accuracy_sweep.py.

The figures for the cases of the test vectors are listed below, as the worst
over the subbands of each case.

========================  ============  ==========  ================
case                      leakage (dB)  error (dB)  norm error
========================  ============  ==========  ================
workload (24 subbands)    -77.3         -53.2       1.4e-4
r1_backtoback             -78.0         -53.9       4.8e-5
r3_scale                  -79.4         -55.4       2.7e-5
r9_zero_coupling          (G = 0)       -58.6       4.8e-5
r9_rank1_fullscale        -86.4         see below   2.0e-5
r9_correlated             -81.3         -38.4       4.5e-5
r9_zero_user              -78.2         -54.7 (1)   3.9e-5
r11_complex_coupling      -69.4         -62.1       4.1e-5
r12_dependent_users       -78.2         -54.5 (1)   2.7e-5
r12_absent_user           -79.7         -54.9 (1)   1.2e-4
r12_dependent_weak_users  -77.9         -40.9 (1)   1.1e-3
r12_combined_users        -77.8         -44.7 (1)   4.1e-4
r12_weak_copies           -78.1         -35.4 (1)   4.3e-3
r12_correlated_users      -78.2         -50.0       1.8e-4
r12_chained_users         -77.8         -39.6 (1)   1.2e-3
r12_weak_correlated_users -78.3         -41.9       1.7e-3
r12_strong_dependent_users -77.9        -24.3 (1)   1.5e-2
========================  ============  ==========  ================

(1) Against the reference of the users that keep weights. The weights of a
zero or copied user are exactly zero.

The testbench limits follow from these figures. Every output must equal the
expected beats of tests/cases bit for bit. The model tests hold the leakage
below -70 dB (-65 dB for the single complex direction of r11), the RZF error
below -45 dB and the norm error below 1e-3. Subband E of
r12_dependent_weak_users misses the last two (-40.9 dB, 1.13e-3). Its
remaining users include the copied user's source, 20 dB below the others,
and its output equals bit for bit that of the same subband with the copy's
channel set to zero, so the figures are those of the weak source. The other
users of r12_combined_users are held within -44.4 dB of their own RZF
precoder and 1e-3, those of r12_weak_copies within -34.0 dB and 6.4e-3, and
the cases of r12_correlated_users, which lie inside the limits below, to
-45 dB and 1e-3 with every user kept. Subband A2 reads -44.7 dB, because
its other users hold the pair correlated at 0.9, and the weak copies keep
their sources 20 dB below the other users. The model tests hold the sweeps
of these cases over the workload (288, 192 and 864 subbands) to the same
figures. In r12_chained_users user 6 falls, and the other users are held to
the rows below for the eigenvalue ratio of those seven users (21.8, 90.9, 272
and 39.6), where D2 reads -43.3 dB and 1.2e-3 and D3 -39.6 dB. Every user of
r12_weak_correlated_users keeps its weights, within the rows for a ratio of
90 and a spread of 20 dB (-39.9 dB and 2.7e-3, E2 at -41.9 dB against
-41.7 dB). The model tests hold a third of the sweeps of both cases (every
third workload subband, 144 and 864 subbands) to the same rows. In the sweep
of the weak mixed user, nine kept users miss their row by up to 1 dB, eight
at ratios of 72 to 98 and spreads of 13 to 19 dB and one at a ratio of 27.2
(-44.0 dB), and that test is a strict expected failure.

A user that falls leaves the other users their accuracy only where it is
not the strongest user by much. The block exponents sC and g count it
(sections 7.1 and 7.3), so that a fallen user above the others costs them
bits in pbuf and in M16. In r12_strong_dependent_users user 6 lies in the
span of users 1 to 3, chained at 0.95, and 5.5 to 15.1 dB above the
strongest other user, and falls in every subband. The other seven users
read the figures below against their own RZF precoder, against -46.5,
-48.7, -47.4 and -43.5 dB with user 6's channel at zero. No part saturates,
and the leakage is -77.9 dB or lower.

====  =================  ==========  ==========  =======================
case  ratio, spread (7)  error (dB)  norm error  row of the seven users
====  =================  ==========  ==========  =======================
S1    44.1, 3.4 dB       -24.3       7.4e-3      -41.7 dB, 2.7e-3
S2    19.1, 3.4 dB       -28.4       1.5e-2      -45.0 dB, 1e-3
S3    27.9, 3.4 dB       -40.7       9.8e-4      -45.0 dB, 1e-3
S4    84.1, 4.0 dB       -28.3       5.9e-3      -41.7 dB, 2.7e-3
====  =================  ==========  ==========  =======================

The model tests hold the other users of every combination of the sweep
below in which user 6 falls (2,342 of 2,880) to the looser of their row and
their own figures with user 6's channel at zero (1 dB and twice the norm
error above those). 587 miss, a median of 3.9 dB and up to 17.4 dB beyond,
all with user 6 3 dB or more above the strongest other user (54 of 263 from
3 to 6 dB above, 129 of 306 from 6 to 10 dB and 404 of 450 above 10 dB), 559
of them at coefficient scale 3 and 28 at scale 1. Those tests and the case's
accuracy test are strict expected failures: the loss is a known issue of
this release, not a limit. With user 6's channel at zero, 19 of the
combinations miss the row of their seven users by up to 1.3 dB (two
of them also by 5% in the norm error).

The limits hold for full-rank coupling, user powers within 10 dB of each
other, an eigenvalue ratio of M + lambda I below 100 (below 30 where two
users are nearly dependent), and lambda up to 10 times the mean eigenvalue
of M. A user falls only at a ratio of 32 or more, and only within about 3.6
degrees of the span of the earlier users or where M16 over the kept users
has an eigenvalue below 2 units (section 7.4), so no independent user falls
inside these limits. With 16-bit matrices and one block exponent each, the accuracy falls
with the condition of M + lambda I, with the spread of user powers and with
lambda far above the eigenvalues. The table below
gives the range over 16 subbands of realistic coupling for each class of
input, with LAMBDA 0 unless stated. Each class of eigenvalue ratio holds 16
subbands with equal user powers and a spectrum spaced evenly in log scale,
and 16 in which one user lies close to a lower user's channel (a nearly
dependent pair, ratio within 5%). The user powers of a spread are evenly
spaced in dB. No output part saturates, and the leakage is -74.6 dB or lower
in every class.

======================================  ==============  ==================
input                                   error (dB)      norm error, worst
======================================  ==============  ==================
eigenvalue ratio of M 30 (pair only)    -45.9 to -50.7  4.1e-4
eigenvalue ratio of M 90                -41.7 to -50.3  2.7e-3
eigenvalue ratio of M 500               -31.0 to -41.6  7.4e-3
eigenvalue ratio of M 5,000 (2)         -24.9 to -56.0  2.0e-2
user power spread 10 dB                 -50.8 to -51.9  1.1e-4
user power spread 20 dB                 -39.9 to -42.4  1.3e-3
user power spread 30 dB                 -23.3 to -29.2  1.7e-2
lambda 10 x the mean eigenvalue of M    -55.6 to -57.1  3.2e-4
lambda 100 x                            -45.7 to -57.0  4.9e-3
lambda 1,000 x (3)                      -18.9 to -56.7  0.11
lambda 10^4 x (3)                       +12.2 to -56.3  4.1 (||W||_F up to
                                                        5.1 x 2^15), or
                                                        every weight zero
copied user, lambda 0 to 3e-2 x (1)     -53.0 to -56.7  1.4e-4
copied user, lambda 5e-2 x (4)          -46.0 to -56.1  1.4e-3
copied user, lambda 0.1 x               -49.8 to -53.3  6.0e-4
copied user, lambda 1 x                 -54.7 to -56.5  1.6e-4
copy 6 dB down, 1e-3 and 1e-2 x (1)     -48.7 to -54.6  3.1e-4
copy 6 dB down, 0.1 x                   -48.9 to -53.2  8.2e-4
copy 6 dB up, lambda 0 to 1e-2 x (1)    -48.2 to -55.3  3.4e-4
copy 6 dB up, lambda 0.1 x (5)          -42.3 to -51.7  1.6e-3
combined user, lambda 0 to 3e-2 x (1)   -45.6 to -53.0  6.5e-4
combined user, lambda 0.1 x             -45.3 to -48.1  8.4e-4
after a weak user (6)                   -45.8 to -52.8  4.9e-4
absent user (1)                         -53.5 to -57.2  2.1e-4
======================================  ==============  ==================

From lambda 10^5 times the mean eigenvalue every weight is zero.

(2) In 4 of the 16 subbands with an even spectrum one nearly dependent user
falls to its pivot floor (section 7.4) and gets zero weights. The other
seven users are then within -30.4 to -33.9 dB of the RZF of those seven,
with norm errors of 3.6e-3 to 5.5e-3. Against the RZF of all eight users the
error is -0.7 to -2.1 dB, because that precoder gives the dropped user 20%
to 30% of its power and nulls it at the other users. Every nearly dependent
pair at 5,000 falls to its floor, and the other seven users are within
-53.9 to -56.0 dB of their RZF.

(3) The rows cover 16 realistic subbands, the 24 subbands of the workload
and 200 subbands with complex Gaussian coupling and channels and user powers
within 3 dB, and the worst figures grow with the number of subbands. The
workload gives at most 6.3e-2 at 1,000 times (subband 23), and at 10^4 times
a median norm error of 0.34 and at most 2.7 (||W||_F up to 3.7 x 2^15,
subband 14). At 10^4 times a user whose M16 diagonal entry rounds to zero
has a zero pivot and gets zero weights, and every weight is zero in 4 of the
16 realistic subbands, 3 of the 24 workload subbands and 42 of the 200
Gaussian ones. Such a lambda lies 30 to 40 dB above the mean eigenvalue of
M, and the norm is lost in the subtraction of section 8 while the leakage
stays at -74.6 dB or below and no part saturates.

(4) The copy falls in 10 of the 16 subbands (ratios of 39.9 to 68.3), where
the other users are within -53.3 to -56.1 dB of their own RZF precoder, and
keeps its weights in 6 (ratios of 36.5 to 58.9, -46.0 to -46.6 dB against the
RZF of all eight users).

(5) The copy falls in 5 of the 16 subbands (ratios of 42.8 to 51.9, the
others within -49.3 to -51.7 dB of their own RZF precoder) and keeps its
weights in 11 (ratios of 23.9 to 40.0, -42.3 to -48.0 dB).

(6) User 0 is scaled by 0.45 or by 0.35 (one row each, with the same
figures), and a higher user is mixed with another at a power share of 0.7,
with LAMBDA at M_00 / 7.2, as in the cases of r12_correlated_users. No user
falls, at ratios of 10.1 to 44.3.

A copied user repeats the channel of a lower user at the same scale, a copy
6 dB down repeats a lower user scaled by 0.5 at that scale, and a copy 6 dB
up repeats a lower user at twice its amplitude. A combined user is the
difference of two lower users correlated at 0.9, and an absent user has a
zero channel. The span pivot of a copy or a combined user is a rounding
residue (section 7.4). Such a user falls from LAMBDA 0 up to 3e-2 of the
mean eigenvalue, in part of the subbands at 5e-2 and 0.1, where the cap
decides, and keeps its weights from 0.1 on, where the eigenvalue ratio of
M + lambda I is below 40. The row of the absent user covers LAMBDA 0, 1e-3
and 1e-2 of the mean eigenvalue and the LAMBDA of the workload. The copy
pivots at LAMBDA 0 were measured by model/accuracy_sweep.py as well, from
-1.23 to +1.29 units over 576 copies of workload users at six scales from
1 to 0.03.

A user falls only where the eigenvalue ratio of M + lambda I is 32 or more
(section 7.4). The table below gives the sweeps of model/dependent_sweep.py
over workload subbands. A combination puts user 6 on one to four of users 0
to 3, at coefficient scales of 0.3 to 3, with users 1 to 3 chained at a
correlation of 0, 0.7 or 0.95, and a scaled copy puts user 4 on user 1 at
0.1 to 4 times its amplitude, with user 1 scaled by 0.1, 0.3 or 1, both at
LAMBDA of 0 to 1 times the mean eigenvalue of M (ten values). A chained user
puts user 6 along the weak direction of users 1 to 3 chained at 0.9 or 0.95,
at 0.5 to 2 times their mean power and LAMBDA of 3e-4 to 3e-3, as in
r12_chained_users. A weak mixed user is user 5 of r12_weak_correlated_users
over its 2,592 settings. A mixed user shares 50% to 98% of its power with
another user, at its own power or 10 dB down, at LAMBDA 0 to 3e-2. No output
is all zero or saturates, and the leakage is -75.8 dB or lower. The last
columns count the inputs whose user keeps weights by their norm error.

==============  ========  =======  ==========  ===========  ===========
sweep           subbands  dropped  kept        above 1e-2   worst
==============  ========  =======  ==========  ===========  ===========
combinations    2,880     2,342    538         0            3.8e-3
scaled copies   1,200     970      230         0            1.6e-3
chained users   432       432      0           0            -
weak mixed      2,592     0        2,592       0            7.8e-3
mixed users     4,320     0        4,320       174          0.087
==============  ========  =======  ==========  ===========  ===========

Every chained user falls, with span pivots of up to 150 units against an
allowance of 308, and combinations and copies fall with span pivots of up to
30 and 8.3 units. A combination falls at ratios of 39.6 or more and keeps its
weights at ratios of 2.9 to 97 (-39.2 dB at worst). A copy of a source
scaled to 0.1 at 0.1 of that source falls at LAMBDA of 0.1 and 1 of the mean
eigenvalue, at ratios of 3.4 to 28.2, because its diagonal entry of M16
(0.2 to 0.4 units) rounds to zero and its pivot in phase C is then zero or
below.

No mixed user falls. The rows above do not bound a user that shares 70% or
more of its power with another: 480 of the 4,320 mixed inputs read worse
than the looser of their ratio row and spread row, 268 at ratios below 100
(up to 6.5 dB worse, -35.2 dB and 8.9e-3 at worst), 145 at 100 to 500
(-24.7 dB, 4.5e-2) and 67 at 500 to 5,000 (-17.3 dB, 8.7e-2, all with a
power share of 95% or more). Such a user is nearly dependent, and at 10 dB
down its span pivot is a few units of M16, which the rounding of M16 moves by
several percent.

For a rank-deficient G the null space of G is larger than 56 dimensions, and
the reflectors built from rounding residue pick one 56-dimensional part of it.
The weights then differ from the reference, which picks another part, while
the leakage stays as low and the residual interference between users stays
within 3 dB of the reference. Correlated coupling columns lose accuracy in the
same way, in proportion to how close the columns are to dependent.
Scaling the inputs by a power of two shifts sA and sC and gives bit-identical
weights. Other scales agree within rounding (below -45 dB).

13. Test vectors
================

The generator model/gen_vectors.py writes three files per case into
tests/cases from the bit-exact model. Every file starts with one comment line
(``//``) naming the generator, which ``$readmemh`` skips. The files are listed
below.

=================  ============================================================
file               contents
=================  ============================================================
<case>_in.hex      256 input beats per subband, 32 hex digits a line, in order
<case>_out.hex     128 expected output beats per subband (m_axis_tdata)
<case>_cfg.hex     one LAMBDA register value per subband, 8 hex digits
=================  ============================================================

The cases are listed in the table below. Subbands of one case are meant to be
offered back to back, with each LAMBDA value written before the last beat of
its subband.

========================  ========  =============================================
case                      subbands  purpose
========================  ========  =============================================
workload                  24        realistic coupling and channels, throughput
r1_backtoback             2         consecutive subbands with different data
r3_scale                  2         one subband at full scale and 12 dB lower
r9_zero_coupling          1         G = 0
r9_rank1_fullscale        1         eight copies of one full-scale direction
r9_correlated             1         strongly correlated coupling rows
r9_zero_user              1         one user with zero channel, LAMBDA = 0
r11_complex_coupling      1         one direction g = (1, j, -1, -j, ...) 20,000
pivot_reciprocal          1         reflector 0's reciprocal next to a boundary
single_path               2         one user on one antenna, saturating parts
lambda_limits             4         LAMBDA near both ends of its range
r12_dependent_users       3         a user that copies another user's channel
r12_absent_user           3         one or four users with zero channel
r12_dependent_weak_users  5         a scaled user and its copy, LAMBDA 0 to 3e-3
                                    of the mean eigenvalue
r12_combined_users        4         a user that is the difference of two
                                    correlated users, LAMBDA 3e-4 to 3e-3
r12_weak_copies           3         a user 20 or 15 dB down and its copy
r12_correlated_users      3         a user mixed with another after a weak
                                    user, LAMBDA M_00 / 7.2
r12_chained_users         4         a user along the weak direction of three
                                    chained users, LAMBDA 1e-3 and 3e-3
r12_weak_correlated_users 3         a weak user mixed with another after a
                                    weaker user, LAMBDA M_00 / 2.9 to M_00 / 6
r12_strong_dependent_users 4        a user 5.5 to 15 dB above the others in the
                                    span of chained users, LAMBDA 0 to 2e-2
========================  ========  =============================================

The two subbands of r3_scale give identical output beats. Every output beat
of every case is checked for equality, and the first weight beat of each
subband must leave exactly L cycles after its last input beat is accepted.

14. Implementation
==================

14.1 Lanes and size
-------------------

``LANES`` is 4. Section 9 gives 11,875 cycles a subband at three lanes, over
the limit of 10,000, and more cycles at five and six lanes than at four,
because a word's eight elements take two slots of a lane at every count above
three. Each lane forms its complex product with four 16 by 16 radix-4 Booth
multipliers. Stage 1 ends in the compression trees with the partial products
in carry-save form, stage 2 holds the last compression, the base select and
the 44-bit sum, and stage 3 rounds and saturates. The four-multiplier form
takes the 17-bit operand pre-add of the three-multiplier product off the
path into the Booth encoders. The three-multiplier form remains allowed and
would save a quarter of the multipliers at the cost of that pre-add.

The first synthesis of the full RTL gave 80,939 cells (20,865 um2 with the
SRAMs), and the RTL after the first timing fixes 79,914. The planned size of
about 50,000 placed cells is corrected to this count. No logic was added or
removed to move it.

14.2 Floorplan
--------------

The outline is 3:2, west-east by north-south. The standard-cell area of the
first synthesis with every flip-flop at the size of its scan twin is
11,013 um2. With 10,893 um2 of SRAMs, 54% starting utilization needs
40,566 um2. The core is rounded to 612 rows and 4,590 sites, 247.86 by
165.24 um (53.5%), and the die adds 1.08 um on every side for the pins.
The outline is fixed at RTL freeze.

The SRAMs stand flush with the core edge in the places and orientations of
the table below, so that every read-data edge faces the centre band.

=========  ===================================  ===========
memory     place                                orientation
=========  ===================================  ===========
u_cbuf0    north-west corner                    MY
u_cbuf1    south-west corner                    R180
u_hbuf0    south edge, west of centre           MX
u_hbuf1    south edge, east of centre           R180
u_vbuf     north edge, centre                   MY
u_pbuf     north-east corner                    R0
u_ubuf     south-east corner                    MX
=========  ===================================  ===========

The input stream's pins are on the west edge, the output stream's on the east
edge, the register interface's on the north edge, and clocks, resets and scan
on the south edge with ``clk`` at the centre. Signals route on M2 to M7, and
M8 and M9 carry the supply mesh, whose M9 straps are the block's supply pins.

14.3 Clocks and budgets
-----------------------

``clk`` has a period of 941 ps and ``reg_clk`` of 1,882 ps, with coincident
rising edges, timed as related clocks. The ports of the two clocks may arrive
up to 40 ps apart in either direction, which the constraints add to the setup
and hold uncertainty of every path between them (28 + 40 ps setup and
8 + 40 ps hold). Each port lands in or leaves from a register at the port, so
its inside budget is the period less the outside budget, as listed below
before setup and derates.

==================  ============  ==============
path                outside (ps)  inside (ps)
==================  ============  ==============
s_axis\_ in         420           493
m_axis\_ out        470           443
s_axil\_ in, out    1,030         824
memory read         240 x 1.1     673
memory write        50 setup      863 less lead
==================  ============  ==============

Every register-to-register stage in the lanes and the scalar unit must use at
least 65% of the period (612 ps) at the slow corner and close within it. No
flip-flop may drive more than 24 loads after cloning, and SLVT cells may make
up at most 32% of the cells.

The block is signed off as one flat level, so its own timing is the whole
timing and no flat timing across levels is run.

14.4 RTL freeze
---------------

The RTL is frozen at commit ``b4d9f4e``. Its synthesis at the slow corner
gives 79,914 cells and 20,938 um2, of which 10,893 um2 are the seven SRAMs.
The outline of section 14.2 (core 247.86 by 165.24 um, die 250.02 by
167.40 um) was derived from the first synthesis at 54% starting utilization
and stays fixed. After the freeze an RTL change needs a reason from a report,
a review finding or a failing test, and the coverage bars are checked on
every landing.

The span unit of section 6.4 is such a change (design review, section 5).
With it the synthesis gives 99,013 cells and 23,343 um2 with the SRAMs,
against 81,066 cells before it. With every flip-flop at the size of its
scan twin the standard cells take 13,673 um2, so the placement starts at
60.0% of the base core and 72.9% of the derivative's, against 54% and 65%
when the outlines were sized. Both outlines stay as they are, and the
floorplan check holds the starting utilization within 2 points of 60% and
73%.

14.5 Derivative outline
-----------------------

Release 1.1 is a derivative of the same netlist in a smaller outline, for
the front end that carries two instances. Its core is sized for 65%
starting utilization at 3:2: the 11,013 um2 of section 14.2 and the
10,893 um2 of SRAMs need 33,701 um2, which is 149.9 um high. The height is
rounded to 556 rows (150.12 um), again 4 modulo 8, and the width to 4,158
sites (224.532 um), for 65.0%. The die adds 1.08 um on every side and is
226.692 by 152.28 um (34,520.7 um2), 17.5% under the base outline. Every
other target of this specification stays as it is.

The SRAMs keep their edges and their read data toward the centre band, but
the channel buffers no longer stand back to back on the centre line. On the
smaller core that placement left ``u_hbuf1``'s pins 80 to 100 um from the
registers that write it, and its write gate's tree crossed both channel
buffers. They now face each other across one channel in the middle of the
south edge, which holds both register sets and the clock root next to the
lanes, as in the table below (offsets from the core's west edge).

=========  ========================  ===========  ===================
memory     place                     orientation  pin edge faces
=========  ========================  ===========  ===================
u_cbuf0    north-west corner         MY           east
u_cbuf1    south-west corner         R180         east
u_hbuf0    south, x 60.264, y 15.12  R180         east
u_hbuf1    south edge at 131.004 um  MX           west
u_vbuf     north edge, centre        MY           east
u_pbuf     north-east corner         R0           west
u_ubuf     south-east corner         MX           west
=========  ========================  ===========  ===================

The south edge thus has three channels: 27.01 um for ``u_cbuf1``'s pin
edge, 37.49 um for those of ``u_hbuf0`` and ``u_hbuf1`` and the clock root,
and 27.03 um for ``u_ubuf``'s. The north edge keeps two channels of
62.39 um, and the centre band is 56.52 um high. ``clk`` is placed in the
middle of the channel buffers' channel, 112.259 um from the core's west
edge, so that the root of the tree stands in an open channel. The
stream pins keep the west and east gaps between the corner SRAMs (56.52 um
each for 131 pins), the register interface the north-west gap, and the test
and scan pins the outer south channels. The halos, the rows' 2 um keep-out
and the supply grid (M5 and M6 at 5.4 um, M7 to M9 at 21.6 um) are those of
the base outline, whose drop was under 0.9% on a larger die; on the
derivative it is 0.94% on ``VDD`` and 1.08% on ``VSS`` (run 033). Run 033
signed off this outline and these sites (release 1.1).

The smaller core puts the channel buffers in the middle of the logic, and
two tree-stage steps of the derivative keep clock wires from running round
them:

* Before the tree is built, a clock gate whose registers stand on both
  sides of an SRAM (both L-shaped routes between gate and register run
  through it) gets a copy on the far side, with the same clock, enable and
  test-enable nets, and the far registers move to the copy. Only the
  enable, a data net, then crosses the SRAM. On run 028's placement this
  copied ``u_hbuf0``'s write gate and both of the input writer's gates; on
  the final floorplan (runs 030 and 033) only ``u_hbuf1``'s write gate,
  for 66 registers.
* After the tree is built, a leaf buffer that the builder left at an
  SRAM's edge across from its registers moves to their centre, and a
  flip-flop across an SRAM from its leaf goes to the nearest leaf of the
  same level and clock source on its side, within 20 um (run 026).

With ``u_hbuf0`` flush with the south edge, two clock nets and one data
net went round its north end through the strip that global route found
fullest (runs 028 and 029). ``u_hbuf0`` therefore stands 15.12 um (56
rows, a whole number of M4 pitches) above the core's south edge, which
opens a second way under it whose rows keep their taps. In run 030 the
clock route check then passed at global route, with setup met and no
overflow. In the table above, x is the offset from the core's west edge
and y from its south edge.

Two steps of the closing ECO, which both outlines run, answered the last
misses of the derivative's routed block (runs 031 and 032). An SRAM that
leads the clk mean by less than 45 ps has its clock buffer's input moved
to the tree net that arrives earlier by the lead that it lacks to 60 ps
(``u_hbuf0`` read 39.3 ps, its buffer behind a delay buffer of the tree
stage's balance). A flip-flop that the tree builder left on a branch net,
beside the leaf buffers that the net drives, moves to the nearest of those
leaves (one such flip-flop read 94.2 ps of clock slew at TT against 60).
Release 1.0's routed block has neither case.

14.6 Power of release 1.2
-------------------------

The workload power at TT of releases 1.0.1 and 1.1 was 74.6 and 74.9 mW,
of which 42.0 mW was in the SRAMs: 21.0 mW of budget, 3.0 mW for each
instance, and 21.0 mW from the SRAM view, almost all of it clock. The view
charges 1.345 pJ on each clock edge whatever ``ce_in`` is, 2.86 mW for
each SRAM at 1.0625 GHz. In the workload the SRAMs are accessed in 1.5%
(``u_hbuf0``, ``u_hbuf1``) to 32.7% (``u_vbuf``) of the cycles, so
clocking each SRAM only when it is accessed saves about 17.6 mW. Release
1.2 does this with one clock gate in each memory wrapper (section 4), and
its goal is a workload power of at most 60 mW in both outlines, 20% under
release 1.0.1. Every other target of this specification stays as it is,
and both outlines keep their floorplans.

The gate is an ICG of the kind used everywhere in the design. The flow
sizes it up to ``ICGx8DC``, because the wrapper's ``ICGx1`` would drive the
SRAM's 25 fF clock pin with about 325 ps of slew at SS, and it feeds the
gate from the ``clk`` tree net that gives the SRAM clock pin its lead of
40 to 80 ps on the mean register arrival, as it fed the SRAM clock buffer
of the earlier releases.
