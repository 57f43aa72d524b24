.. ============================================================================
.. interface.rst -- ports, registers, formats and arithmetic of pae
.. ============================================================================

===========================================
Sichuan-PAE interface specification
===========================================

1. Overview
===========

The engine ``pae`` watches the symbol-spaced samples of one upstream port,
finds the preamble of each granted burst and returns one result for every
accepted grant. This document states what is seen at the ports and registers,
the data formats and the arithmetic, fully enough to verify the block from it.
Sizes, clocking and floorplan are in the plan.

2. Ports
========

2.1 Clocks, resets and sync
---------------------------

The clock, reset and sync ports are listed below.

==================  =====  ===========================================================
Port                Dir    Description
==================  =====  ===========================================================
clk_core            in     1.0 GHz chip clock (10 ns in scan shift)
clk_ring            in     100 MHz ring clock, asynchronous to clk_core
rst_core_n          in     asynchronous, active low, clk_core domain
rst_half_n          in     asynchronous, active low, clk_half domain
rst_quarter_n       in     asynchronous, active low, clk_quarter domain
rst_ring_n          in     asynchronous, active low, clk_ring domain
sync_in             in     one-cycle pulse on clk_core that aligns the dividers
test_mode           in     1 in scan modes: the divided clocks become clk_core
scan_en             in     scan shift enable, opens every clock gate
scan_in[15:0]       in     scan chain inputs (15 on clk_core, bit 15 on clk_ring)
scan_out[15:0]      out    scan chain outputs
==================  =====  ===========================================================

clk_half and clk_quarter are made inside the block by dividing clk_core by 2
and 4. Every reset pin is taken through a two-flop synchronizer in its own
domain. No port accepts a transfer while the logic behind it is in reset.

2.2 Samples
-----------

The sample port runs on clk_core. A beat is transferred on every rising edge
of clk_core at which ``rx_valid`` is high. There is no backpressure.

==================  =====  ===========================================================
Port                Dir    Description
==================  =====  ===========================================================
rx_valid            in     beat valid
rx_data[383:0]      in     16 symbols of each polarization
==================  =====  ===========================================================

Symbol k (0 is the earliest) of polarization X lies in ``rx_data[12k+11:12k]``
and of polarization Y in ``rx_data[192+12k+11:192+12k]``. In each 12-bit field
the in-phase part is bits 5:0 and the quadrature part bits 11:6, both two's
complement (-32 to 31).

2.3 Grants
----------

The grant port runs on clk_quarter with a valid and ready handshake. A grant
is accepted at a rising edge of clk_quarter at which both ``grant_valid`` and
``grant_ready`` are high.

==================  =====  ===========================================================
Port                Dir    Description
==================  =====  ===========================================================
grant_valid         in     grant offered
grant_onu[7:0]      in     ONU number, selects the context word
grant_start[31:0]   in     window opening time on the block's time base
grant_length[15:0]  in     window length in clk_quarter cycles
grant_ready         out    grant queue has room, and clk_quarter and clk_half are out
                           of reset (a reset of clk_core alone leaves it high)
==================  =====  ===========================================================

The grant queue holds 4 grants. A grant leaves the queue only when its result
has been sent, so at most 4 grants are outstanding and ``grant_ready`` is low
while 4 are. ``grant_ready`` falls at the clk_quarter edge at which the grant
port enters reset. It falls one clk_quarter edge after clk_half enters reset,
and a grant accepted at that edge is kept in the queue and served after the
release.

2.4 Results
-----------

The result port runs on clk_half. One result is sent for every accepted grant,
in grant order, as a single cycle with ``result_valid`` high. There is no
backpressure.

==================  =====  ===========================================================
Port                Dir    Description
==================  =====  ===========================================================
result_valid        out    result valid for one clk_half cycle
result_data[143:0]  out    result word (section 4)
==================  =====  ===========================================================

2.5 Ring
--------

The ring port runs on clk_ring. A flit is transferred on every rising edge of
clk_ring at which the valid bit is high.

===================  =====  ===========================================================
Port                 Dir    Description
===================  =====  ===========================================================
ring_in_valid        in     flit valid from the previous node
ring_in_data[63:0]   in     flit (section 5)
ring_out_valid       out    flit valid to the next node
ring_out_data[63:0]  out    flit
===================  =====  ===========================================================

3. Time base and symbol count
=============================

The clock-control unit keeps two counters on clk_core that a sync pulse clears
while all three core-derived resets are asserted.

* The time base (32 bits) counts clk_quarter cycles. ``grant_start`` and the
  window end are compared with it modulo 2^32: a time T has been reached when
  ``(time_base - T)`` read as a signed 32-bit number is zero or positive.
* The symbol count (20 bits) advances by 16 on every clk_core cycle in which
  ``rx_valid`` is high, whether or not the core-domain logic is in reset, and
  wraps modulo 2^20. The symbol count of a beat is the count of its symbol 0.

A beat takes the time base and the symbol count of the clk_core cycle that
follows the edge at which it is sampled, so the beat sampled at edge 2 has
symbol count 0.

The clk_core edge at which sync_in is sampled high is edge 0. While all three
core-derived resets are asserted, edge 2 is a common rising edge of clk_half
and clk_quarter, and the time base and the symbol count read 0 in the
clk_core cycle that follows it. The time base then advances at every rising
edge of clk_quarter. A pulse outside that reset condition only checks that
edge 2 would be a common rising edge, and sets STATUS bit 0 if not. Before
the first sync pulse the divided clocks are unknown.

4. Result word
==============

The result word is laid out as below. Fields other than status and ONU are
zero unless the status is found.

===========  ======  ==========================================================
Bits         Field   Description
===========  ======  ==========================================================
3:0          status  1 found, 2 not found, 3 rejected, 4 aborted
11:4         onu     ONU of the grant
31:12        timing  symbol count of the strongest path's first symbol, mod 2^20
47:32        freq    coarse frequency estimate F (section 7.3), signed
71:48        h11     correlation of window X with template X at the peak
95:72        h12     window X with template Y
119:96       h21     window Y with template X
143:120      h22     window Y with template Y
===========  ======  ==========================================================

Each coefficient holds the real part in its low 12 bits and the imaginary part
in its high 12 bits, both two's complement, saturated from the 16-bit
correlation value.

The status values mean:

* found: the correlation peak passed the peak verify threshold;
* not found: the window closed without a confirm, or had closed before the
  grant reached the detector;
* rejected: the peak failed its verify threshold, or no plateau end followed
  the confirm within ``END_TIMEOUT`` clk_core cycles;
* aborted: a reset reached the grant (section 8).

A not-found result, or a rejected one after END_TIMEOUT, is sent within 24
clk_half cycles of the window's end or the time-out, or of the previous
grant's result if that comes later.

5. Ring flits and registers
===========================

5.1 Flit format
---------------

Every flit is 64 bits wide.

===========  ========  =====================================================
Bits         Field     Description
===========  ========  =====================================================
63:60        opcode    1 write request, 2 read request, 9 write acknowledge,
                       10 read response, 14 error response
59:56        hops      remaining hops of a request, 0 in a response
55:48        tag       master's tag, returned in the response
47:32        address   register address (section 5.3), the request's address
                       in a response
31:0         data      write data, read data, or zero in an error response
===========  ========  =====================================================

A request whose hop count is zero is consumed by the node. Any other request
is forwarded with its hop count decreased by one. A response (opcode bit 3
set) and any flit with an unknown opcode are forwarded unchanged. A forwarded
flit leaves one clk_ring cycle after it arrived. The node's own response is
sent in the first cycle in which no flit is being forwarded.

At most two ring masters may send requests to the node, and each keeps at
most one request outstanding for it. A request that reaches the node while
an earlier one is still in the crossing waits at the node, which holds up to
two and executes them in the order in which they arrived. The ring master
repeats a request after a time-out. Every request is idempotent: addresses
are explicit, there is no auto-increment and no register clears on read.

5.2 Request handling
--------------------

A consumed request crosses to clk_quarter through a four-phase handshake and
is executed there. A write is acknowledged with the written data once it has
taken effect. A read returns the register value. An error response is sent
for an unknown address, a write to a read-only register, a read of a template
address, a second context or template flit with no matching first flit, and
a second template flit waiting for a held page whose burst a reset of
clk_half drops. A request answered with an error writes nothing.

Context words and template words are 64 bits and are written whole. The first
flit of a word is held in a staging register together with its word address
and a valid bit. The second flit writes the whole word only if the staging
register is valid and holds the same word address, and then clears the valid
bit. A reset of clk_quarter clears the valid bit, so a lone second flit after
it writes nothing and returns an error, and the master sends both flits again.
Context and template words have a staging register each. A second flit that
does not match leaves the staging register as it is, and a new first flit
replaces the staged one.

5.3 Register map
----------------

The registers are listed below. Addresses are word addresses. Bits outside
the stated fields read 0 and ignore writes. A write acknowledge carries the
request's 32 data bits.

==================  ===========  ======  ====================================================
Address             Name         Access  Description
==================  ===========  ======  ====================================================
0x0000              ID           RO      0x50414501
0x0001              CONTROL      RW      bit 0: active template page (reset 0)
0x0002              DET_THR      RW      bits 7:0 first-dwell threshold T1 (reset 0x60)
0x0003              VERIFY       RW      bits 7:0 verify threshold T2 (reset 0x50),
                                         bits 11:8 verify count V, 1 to 15 (reset 3)
0x0004              PEAK_THR     RW      peak verify threshold (reset 0x00001000)
0x0005              POST_BEATS   RW      bits 6:0 beats written after the end mark,
                                         2 to 64 (reset 4)
0x0006              END_TIMEOUT  RW      bits 15:0 clk_core cycles from confirm to end
                                         mark (reset 96)
0x0007              STATUS       RW      bit 0 sync phase error, sticky, cleared only by
                                         writing 1 and by a reset of all three
                                         core-derived domains
0x0100 + 2n         CTX_LO(n)    RW      context word of ONU n, bits 31:0 (first flit)
0x0101 + 2n         CTX_HI(n)    RW      context word of ONU n, bits 63:32 (second flit)
0x1000 + 0x400q     TEMPLATE     WO      template q, page p, bin k:
+ 0x100p + k                             0x1000 + 0x400q + 0x100p + k, k from 0 to 255;
                                         bins 0 to 127 are first flits, 128 to 255 second
==================  ===========  ======  ====================================================

Register values outside their stated ranges are clipped to the range when
used. A window takes the thresholds, verify count, post beats and end
timeout, and reads its ONU's context word, in one clk_quarter cycle. That is
the cycle in which the time base reads grant_start - 3, or, where it is
later, the second clk_quarter cycle after the edge at which the grant is
accepted, or the third after the edge at which the previous grant's window
opens. A
register write executed in that cycle or later, and a context write in that
cycle, apply to later windows only. The peak threshold and the active page
are taken by the correlator when it accepts a burst.

A read of CTX_LO or CTX_HI reads the context SRAM and returns the stored
half. The context word holds the dispersion coefficient C in bits 15:0
(signed) and the threshold scale G in bits 23:16 (unsigned, 16 means 1.0).
Bits 63:24 are stored and read back but unused.

The template flit for bin k carries the real part of template bin k in bits
15:0 and the imaginary part in bits 31:16. Template SRAM q stores bins j and
j+128 of page p as one word at address 128p + j.

6. Preamble
===========

The preamble of each polarization is R repeats (R from 4 to 16) of a 64-symbol
sequence whose last repeat is sign-inverted. Polarization X uses sequence A and
Y uses sequence B. Both are loaded as templates (section 7.5), so the block
does not fix them. The last 256 symbols of the preamble, (S, S, S, -S), are the
symbols that the templates hold.

The usable frequency offset is plus or minus 100 MHz (1.6 bins of 62.5 MHz at
16 GBd). The 64-symbol delay measures the offset modulo 250 MHz. Outside the
usable range the estimate may alias by a multiple of 250 MHz, the window is
then rotated by the wrong frequency, and the result is most often rejected.
A found result is not guaranteed correct there.

7. Arithmetic
=============

The engine is bit-exact with the reference model. All numbers are two's
complement integers. ``>>`` is an arithmetic shift right (floor), ``sat16``
clips to -32768 to 32767 and ``sat12`` to -2048 to 2047.

7.1 Common operators
--------------------

``cis(p)`` for a 10-bit phase p (units of 1/1024 cycle) is the pair
``(floor(16384 cos(2 pi p / 1024) + 0.5), floor(16384 sin(2 pi p / 1024) + 0.5))``.

``cmul(a, b, s)`` multiplies two complex numbers exactly and returns
``(sat16((ar br - ai bi + 2^(s-1)) >> s), sat16((ar bi + ai br + 2^(s-1)) >> s))``.

7.2 Plateau detector
--------------------

The detector works on clk_core, one valid beat at a time, and uses symbols
0, 4, 8 and 12 of each polarization. For beat b with those symbols x_b[m]:

* ``p_b = sum over both polarizations and m of x_b[m] conj(x_(b-4)[m])``
* ``r_b = sum over both polarizations and m of |x_b[m]|^2``
* ``P_b = p_b + p_(b-1) + p_(b-2) + p_(b-3)`` and ``R_b`` likewise from r.

The delay line and the sums are cleared when a window opens. Counting beats
from 0 at the first valid beat whose time base has reached grant_start, p_b
and r_b are formed from beat 4 on, and P_b and R_b are tested from beat 7 on.
The window's end applies to the beats whose time base has reached it. The magnitude
estimate is ``M_b = max(|Re P_b|, |Im P_b|) + (min(|Re P_b|, |Im P_b|) >> 1)``.
Beat b passes threshold T when ``256 M_b > T_eff R_b`` with
``T_eff = (T G) >> 4``, where G is the ONU's threshold scale.

The decision follows the double-dwell state machine of "A Burst Mode PN
Acquisition Processor for Direct Sequence Spread-Spectrum", section 4.5. In
search, a beat that passes T1 starts verify. In verify, each of the next V
beats must pass T2. A failing beat returns to search and is not tested against
T1 again, and the V-th passing beat is the confirm. The confirm stores
``P_c = P_b`` of that beat. Once the confirm has been made the window's end
no longer applies, and the end mark or END_TIMEOUT decides.

After the confirm, the first beat b with ``Re(P_b) Re(P_c) + Im(P_b) Im(P_c) < 0``
is the end mark. The window is the 16 beats from b-13 to b+2. The capture
buffer writes POST_BEATS further beats after beat b and then freezes until the
window has been read. No end mark within END_TIMEOUT clk_core cycles of the
confirm ends the burst as rejected.

7.3 Coarse frequency
--------------------

F is the angle of P_c in units of 2^-16 cycle, as a signed 16-bit number,
computed by this CORDIC. Start with ``X = Re P_c``, ``Y = Im P_c`` and
``A = 0``. If X < 0, negate X and Y and set A = 32768. Then for i from 0 to 15:
if Y >= 0, ``(X, Y) = (X + (Y >> i), Y - (X >> i))`` and ``A = A + t_i``,
else ``(X, Y) = (X - (Y >> i), Y + (X >> i))`` and ``A = A - t_i``, where
t = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.
F is A modulo 2^16. The offset is F 2^-22 cycle per symbol.

7.4 Window load
---------------

Window symbol n (0 to 255) is symbol n mod 16 of window beat n / 16. Each
symbol is shifted left by 4 and rotated back by the coarse frequency, with F
read as a signed number:
``x'[n] = cmul(16 x[n], cis((-((F n) >> 12)) mod 1024), 14)``. Lane word j
(0 to 127) holds the points j and j+128.

7.5 Transforms and products
---------------------------

Each transform has 8 stages, and stage s (0 to 7) maps a sequence a to y for
i from 0 to 127, with ``u = a[i]``, ``v = a[i+128]``, ``e = (i >> s) << s``:

* forward, stages 0 to 3: ``y[2i] = u + v``, ``y[2i+1] = cmul(u - v, cis(-4e mod 1024), 14)``;
* forward, stages 4 to 7, and every inverse stage:
  ``y[2i] = (u + v + 1) >> 1`` for each part, ``y[2i+1] = cmul(u - v, w, 15)``,
  with ``w = cis(-4e mod 1024)`` forward and ``cis(4e)`` inverse.

The difference ``u - v`` is formed exactly (17 bits) before the multiply, and
only sums and multiplier outputs are clipped by sat16. After 8 stages y[p] holds bin bitrev8(p), and the
engine stores it in natural order. The forward transform of window X gives
spectrum X_k and of window Y gives Y_k.

For bin k the signed frequency is ``f = k`` for k below 128 and ``k - 256``
otherwise. The dispersion phase is ``d_k = ((C f^2) >> 14) mod 1024``. Each
template is first shaped by the dispersion phase,
``D_q[k] = cmul(T_q[k], cis(d_k), 14)``, where T_q is template q of the page
that the burst holds, and the four products are
``Z_pq[k] = cmul(W_p[k], D_q[k], 14)`` for windows p and templates q. Each product is inverse-transformed to the correlation c_pq.

7.6 Peak search
---------------

For each lag t (0 to 255) the energy is
``E[t] = sum over the four correlations of Re(c[t])^2 + Im(c[t])^2``. The
strongest path is the lag with the largest energy, the lowest t among equal
energies, following "A Burst Mode PN Acquisition Processor for Direct
Sequence Spread-Spectrum", section 4.7. The burst is found when
``E >> 3`` is strictly greater than PEAK_THR, and rejected otherwise. The lag
is read as signed (t - 256 for t of 128 and over), and the timing field is the
symbol count of window symbol 0 plus that lag, modulo 2^20.

8. Resets
=========

Each reset pin acts on its own domain. The table below gives what a reset of
one domain alone does. A reset of all three core-derived domains together also
resets the clock-control unit (section 3).

=============  ==============================================================
Reset alone    Effect
=============  ==============================================================
rst_core_n     Ingress, capture buffer and detector return to idle. Beats
               arriving meanwhile are not captured but are counted by the
               symbol count. The grant whose window is open, or whose burst
               lies between its confirm and the end of its window load, is
               closed as aborted. Bursts already loaded finish normally.
               Later grants are served as usual. A window that opens while
               rst_core_n is asserted is armed after the release, for the
               rest of the window.
rst_half_n     Correlator, peak search and result port return to idle. Every
               outstanding grant is closed as aborted, in grant order, from
               the grant queue's record. The detector drops its burst. A
               template write waiting for the dropped burst's page gets an
               error response.
rst_quarter_n  Grant port, configuration registers and the staging registers
               return to idle and reset values. Every outstanding grant is
               closed as aborted, in grant order, from the result port's
               record. The detector and correlator drop their bursts. The
               ring request in the crossing and the requests waiting at the
               node are executed after the reset. The one in the crossing may
               have taken effect before the reset as well. The context and
               template SRAMs keep their contents.
rst_ring_n     The ring node drops every flit, passing ones too, and sends
               none. A request in the crossing or waiting at the node is
               dropped without a response, whether or not it has taken
               effect.
=============  ==============================================================

Where clk_half and clk_quarter are in reset together, each grant outstanding
then gets an aborted result or none, in grant order, before any later grant's
result.

A result already sent is never repeated, and every accepted grant gets exactly
one result.

A domain enters reset at the second or third rising edge of its own clock
after its reset pin falls. A grant accepted at or before the clk_quarter edge
at which the grant port enters reset is closed as aborted with the other
outstanding grants, in grant order.

A domain leaves reset on the second or third rising edge of its own clock
after its reset pin rises, because each pin passes a two-flop synchronizer
(clk_half leaves it on an edge shared with clk_quarter). A transfer offered
from the first cycle after that is handled as in any other cycle, and one
offered earlier is refused (``grant_ready`` low) or dropped (ring flits). The
ring node also drops requests that reach it while it sees clk_quarter in
reset, up to three
clk_ring cycles after ``rst_quarter_n`` rises. A ring request can wait behind
a template write to a held page for up to one burst, 6.4 us at LANES 4 (the
block as built) and about 9.3 us at LANES 3 (design specification, section
9), so the ring master's time-out must be longer than
that.

9. Requests that meet
=====================

The outcomes below hold where two requests meet on one address or resource.

==========================================  ===================================================
Case                                        Outcome
==========================================  ===================================================
Context write of an ONU in the clk_quarter  the window reads the old word; the write completes
cycle in which a window of that ONU takes   after it
its settings (section 5.3)
Context read in the cycle in which a        the window's read goes first; the ring read waits
window takes its settings
Template write to the page that a burst     the write waits until that burst's result is sent,
holds                                       then takes effect and is acknowledged, or gets an
                                            error response if rst_half_n drops the burst
Template write to a page no burst holds     takes effect in the first clk_half cycle in which
                                            the lanes do not use that template SRAM
CONTROL write during a burst                the burst keeps the page it took
Threshold write after a window has taken    the window keeps the values it took
its settings (section 5.3)
Grant offered with 4 outstanding            not accepted (grant_ready low)
Grant accepted as a result is sent          independent; order of results is grant order
Window already closed when its grant        closed as not found without arming the detector
reaches the detector
Window opening while the detector or        the detector is armed when it is free and examines
capture buffer is still busy                the window from the next clk_quarter edge, for the
                                            rest of the window. The detector is free at most
                                            300 clk_half cycles after the last post beat, or
                                            after the previous burst's result when the
                                            correlator was busy
Two register writes, or a write and a       order is free; each is executed whole
read, from different ring masters
STATUS clear and a sync phase error in the  the bit stays set
same clk_core cycle
==========================================  ===================================================
