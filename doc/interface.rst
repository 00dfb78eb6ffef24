Bluefin-BGCAL interface
=======================

This page gives every port, register and packet field of ``bgcal`` and of its
lane partition ``bgcal_lane``, and the outcome wherever two requests can meet
on one address or resource. Numbers and formats are those of
:doc:`specification`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - description
   * - ``sclk``
     - in
     - 1
     - west
     -
     - sample clock, 1.0 GHz (1.2 GHz in release 2.0)
   * - ``srst_n``
     - in
     - 1
     - west
     - async
     - sample-domain reset, active low
   * - ``adc_valid``
     - in
     - 1
     - west
     - ``sclk``
     - the vector on ``adc_data`` is valid
   * - ``adc_data``
     - in
     - 96
     - west
     - ``sclk``
     - phase p at ``[12p+11:12p]``, phase 0 the earliest
   * - ``dfe_valid``
     - out
     - 1
     - east
     - ``sclk``
     - corrected vector valid, 16 cycles after ``adc_valid``
   * - ``dfe_data``
     - out
     - 112
     - east
     - ``sclk``
     - phase p at ``[14p+13:14p]``; zero while ``dfe_valid`` is low; each
       word lies in -8191 to +8191 in the functional mode after ``srst_n``
   * - ``cclk``
     - in
     - 1
     - east
     -
     - configuration clock, 400 MHz
   * - ``crst_n``
     - in
     - 1
     - east
     - async
     - configuration-domain reset, active low
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_in_ready``
     - in, in, out
     - 1, 32, 1
     - east
     - ``cclk``
     - request stream; a word moves when valid and ready are both high
   * - ``cfg_out_valid``, ``cfg_out_data``, ``cfg_out_ready``
     - out, out, in
     - 1, 32, 1
     - east
     - ``cclk``
     - response stream; ``cfg_out_valid`` and ``cfg_out_data`` hold until
       accepted
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - south
     - static
     - held at 0 in ``func`` and at 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35, 35
     - south
     - see below
     - chains 0 and 1 are the top's ``sclk`` chains, chain 2 its ``cclk``
       chain, and chains ``4p+3`` to ``4p+6`` are lane p's

Lane ports
----------

Every lane port is registered inside the lane. ``upd_grant``,
``upd_sign_valid``, ``skew_step`` and ``reg_valid`` are the lane's own. The
others are shared along the spine.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``sclk``
     - in
     - 1
     - sample clock
   * - ``rst_n``
     - in
     - 1
     - synchronized sample-domain reset, active low
   * - ``smp_valid``
     - in
     - 1
     - the sample is valid
   * - ``smp_prev``, ``smp_cur``, ``smp_next``
     - in
     - 12 each
     - ``x[p-1]``, ``x[p]``, ``x[p+1]`` after edge substitution
   * - ``cor_valid``, ``cor_data``
     - out
     - 1, 14
     - corrected sample, 11 cycles after the inputs
   * - ``upd_grant``
     - in
     - 1
     - update slot for the sample on the sample inputs in the same cycle
   * - ``upd_sign_valid``, ``upd_sign``
     - in
     - 1, 1
     - error sign for the update in flight (1 when the word was below the
       replica), 15 cycles after its grant
   * - ``upd_enable``
     - in
     - 1
     - adaptation allowed
   * - ``skew_step``
     - in
     - 2
     - ``01`` steps ``tau`` up, ``11`` steps it down, ``00`` and ``10`` hold it
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 11, 32
     - register request; ``reg_valid`` is a one-cycle pulse
   * - ``reg_ready``
     - out
     - 1
     - the lane can take a request (out of reset, clear done, no request
       pending)
   * - ``reg_rvalid``, ``reg_rdata``
     - out
     - 1, 32
     - one-cycle completion pulse of a request, with read data (zero for a
       write, and zero in every other cycle)
   * - ``lane_ready``
     - out
     - 1
     - the table clear after reset is done
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains

The top sends a lane at most one request until that lane's ``reg_rvalid`` has
returned, and only while that lane's ``reg_ready`` is high. If R is the edge on
which the lane registers ``reg_valid``, a register access answers on R+1. A
table access reads the accumulator bank on R+1 and writes it, with the masked
coefficient bank word, on R+2, where it also answers. While an update is in
flight the table access waits, and a read then returns the updated value.
Collisions below gives the outcome of a grant near R.
``reg_ready`` falls on the edge after a request and rises with its
``reg_rvalid``.

Packets
-------

A request packet starts with a header word. A write packet has exactly one
data word after the header, and every other packet is the header alone.

.. list-table:: Request header
   :header-rows: 1

   * - bits
     - field
     - values
   * - 31:28
     - opcode
     - 1 write, 2 read; any other value is answered with status 1
   * - 27:24
     - target
     - 0 to 7 lane, 8 top, 15 all lanes (writes only); any other value is
       answered with status 1
   * - 23:11
     - reserved
     - ignored
   * - 10:0
     - address
     - register address in the target

Every request is answered by a two-word response.

.. list-table:: Response
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:28
     - opcode of the request
   * - 0
     - 27:24
     - target of the request
   * - 0
     - 23:20
     - status
   * - 0
     - 19:11
     - zero
   * - 0
     - 10:0
     - address of the request
   * - 1
     - 31:0
     - read data for a read with status 0, else zero

When a request has several faults, status 1 wins over status 3. A write with a
bad header still takes its data word, and is answered with status 2 if that
word never comes. A write to a read-only register is ignored and answered with
status 0.

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - cause
   * - 0
     - OK
     - the request was carried out
   * - 1
     - bad request
     - unknown opcode or target, an unmapped address, or a read to all lanes
   * - 2
     - timeout
     - the data word of a write did not arrive by the 256th ``cclk`` edge after
       the header's edge (a word on that edge is in time); the response can
       move from the 257th edge, the packet is discarded and the next word,
       a late data word included, is taken as a header
   * - 3
     - aborted
     - the sample domain was not ready when the packet was complete, or its
       ready fell before the request was acknowledged

A header is accepted only
while the synchronized sample-side ready is high, which needs the sample domain
out of reset and every lane's table clear done. A write's data word is accepted
whenever the parser waits for it. ``cfg_in_ready`` is low from the acceptance of
a packet's last word until the last word of its response has been accepted.

Lane registers
--------------

Lane addresses are 11 bits. Table accumulators sit at 0x000 to 0x3FF with the
address ``{sgn, seg, k}`` (``k`` = 0 to 3 for ``h0`` to ``h3``). A table read
returns the 32-bit accumulator from the accumulator bank. A table write sets the
accumulator and writes ``wdata[31:16]`` into coefficient ``k`` of the
coefficient bank word, with the other three coefficients masked. Registers
start at 0x400.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x400
     - ``OFFSET_ACC``
     - RW
     - 0x0000_0000
     - offset accumulator; the coefficient is bits 31:16
   * - 0x401
     - ``GAIN_ACC``
     - RW
     - 0x4000_0000
     - gain accumulator (gain 1.0)
   * - 0x402
     - ``C2_ACC``
     - RW
     - 0
     - ``c2`` accumulator
   * - 0x403
     - ``C3_ACC``
     - RW
     - 0
     - ``c3`` accumulator; reads 0 and ignores writes when ``CORR_ORDER`` is 2
   * - 0x404
     - ``C4_ACC``
     - RW
     - 0
     - ``c4`` accumulator; reads 0 and ignores writes unless ``CORR_ORDER`` is 4
   * - 0x405
     - ``TAU``
     - RW
     - 0
     - bits 15:0, ``tau``
   * - 0x406
     - ``STEP_A``
     - RW
     - 0x1F1F_1F1F
     - step exponents: ``mu_offset`` 4:0, ``mu_gain`` 12:8, ``mu_c2`` 20:16,
       ``mu_c3`` 28:24
   * - 0x407
     - ``STEP_B``
     - RW
     - 0x1F1F_1F1F
     - ``mu_c4`` 4:0, ``mu_h0`` 12:8, ``mu_h1`` 20:16, ``mu_h2`` 28:24
   * - 0x408
     - ``STEP_C``
     - RW
     - 0x0000_001F
     - ``mu_h3`` 4:0, ``tau_shift`` 10:8
   * - 0x409
     - ``GRANTS_TAKEN``
     - RO
     - 0
     - accepted grants, 32 bits, wrapping
   * - 0x40A
     - ``GRANTS_DROPPED``
     - RO
     - 0
     - dropped grants, 32 bits, wrapping
   * - 0x40B
     - ``UPDATES_DONE``
     - RO
     - 0
     - updates applied, 32 bits, wrapping
   * - 0x40C
     - ``LANE_STATUS``
     - RO, bit 2 W1C
     - 0
     - bit 0 table clear done, bit 1 update in flight, bit 2 ``CLIPPED``

In this table and in every register table below, fields not listed read as
zero and ignore writes, but for the sign extension given under Tone-replica
loop registers. Addresses 0x40D to 0x7FF are unmapped: the top answers them
with status 1 and does not send them to a lane.
Every register resets with ``srst_n`` and is kept through ``crst_n``.

``CLIPPED`` is set by every valid sample whose ``rnd(s, 2)`` overflows 14 bits
(see Correction in :doc:`specification`) and stays set until it is cleared. A
write to ``LANE_STATUS`` with bit 2 set clears it, and a write with bit 2 clear
leaves it. Bits 0 and 1 ignore writes. A clip on the edge that takes the
clearing write wins, so the flag stays set. ``srst_n`` clears the flag and
``crst_n`` keeps it. In release 1.0 bit 2 read as zero.

To find which lanes clipped, read ``LANE_STATUS`` of each lane, and clear a
lane's flag with a write of 0x0000_0004 to that lane only after a read of it
that returned the flag set. A clip that falls after the read and before the
clearing edge is cleared with it, so issue the clear right after the read to
keep that window short. A clip on or after the clearing edge stays set and is
seen by the next read. Use a write to all lanes only to initialize the flags,
since it also clears flags that have not yet been read. When ``crst_n`` cuts a
clearing write, its response is lost and it may or may not have been carried
out: read the flag again instead of repeating the clear, which would erase a
clip that came in between.

Top registers
-------------

Top registers are in the sample domain.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x4243_0002
     - block identifier and version (release 1.0: 0x4243_0001)
   * - 0x001
     - ``CTRL``
     - RW
     - 0
     - bit 0 calibration window open, bit 1 adaptation enabled, bit 2 skew
       estimator enabled, bit 3 tone loop running
   * - 0x002
     - ``UPD_PERIOD``
     - RW
     - 4
     - bits 7:0, cycles between update slots; a value below 4 is stored as 4
   * - 0x003
     - ``STATUS``
     - RO
     -
     - bit 0 tone loop locked, bit 1 every lane ready, bit 2 ``upd_enable``,
       bits 15:8 ``lane_ready`` of lanes 0 to 7
   * - 0x010 to 0x03F
     - tone loop
     -
     -
     - see Tone-replica loop registers
   * - 0x040 to 0x04F
     - skew estimator
     -
     -
     - see Skew estimator registers
   * - 0x050
     - ``SLOTS_GRANTED``
     - RO
     - 0
     - grants issued by the scheduler, 32 bits, wrapping; a slot that passes
       unused is not counted
   * - 0x051
     - ``SIGNS_SENT``
     - RO
     - 0
     - signs sent with ``upd_sign_valid`` high, 32 bits, wrapping

Other top addresses are unmapped and answered with status 1.

Tone-replica loop registers
---------------------------

The tone-replica loop's registers are at top addresses 0x010 to 0x02F in the
sample domain. Signed fields read back sign-extended to 32 bits. A write to
``TONE_FREQ`` or ``TONE_AMP`` on the edge on which the loop updates that
accumulator wins, and a read returns the value held before the edge of the
read. A write of ``TONE_GAIN`` while the loop runs may reach ``LP`` one slot
before the shifts (the order is free). The other addresses from 0x010 to 0x03F
are unmapped. Formats and rules are those of :doc:`specification` (Tone-replica
loop).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x010
     - ``TONE_FREQ``
     - RW
     - 0
     - frequency accumulator ``F``, 2^31 is ``w_f`` = 1.0
   * - 0x011
     - ``TONE_AMP``
     - RW
     - 0
     - amplitude accumulator ``A``, 2^31 is ``w_a - 1`` = 1.0
   * - 0x012
     - ``TONE_INIT``
     - RW
     - 0x0000_8000
     - bits 19:0, ``x1`` while the loop is stopped (2^16 is full scale)
   * - 0x013
     - ``TONE_GAIN``
     - RW
     - 0x6B0A_0B0A
     - shifts ``KP`` 4:0, ``KI`` 12:8, ``KAP`` 20:16, ``KAI`` 28:24 (31 turns
       a path off), detector low-pass ``LP`` 31:29
   * - 0x014
     - ``TONE_LOCK``
     - RW
     - 0x0200_0100
     - ``LOCK_LEVEL`` 15:0 and ``UNLOCK_LEVEL`` 31:16, mean ``|e|`` in half
       ``y`` LSBs
   * - 0x015
     - ``TONE_LOCK_TIME``
     - RW
     - 0x0006_0400
     - ``LOCK_COUNT`` 15:0 in valid slots, averaging shift ``LSH`` 19:16,
       ``GEAR`` 23:20
   * - 0x016
     - ``TONE_STATUS``
     - RO
     - 0
     - bit 0 lock, bit 1 tracking gains, bit 2 running, bit 3 polarity,
       bits 24:8 quiet count
   * - 0x017
     - ``TONE_ERROR``
     - RO
     - 0x00FF_FFFF
     - bits 23:0, average of ``|e|`` (2^8 is one half ``y`` LSB)
   * - 0x018
     - ``TONE_X1``
     - RO
     - 0x0000_8000
     - oscillator state ``x1``, 20 bits
   * - 0x019
     - ``TONE_X2``
     - RO
     - 0
     - oscillator state ``x2``, 20 bits
   * - 0x01A
     - ``TONE_WF``
     - RO
     - 0
     - frequency word ``w_f`` in use, 18 bits
   * - 0x01B
     - ``TONE_WA``
     - RO
     - 0x0002_0000
     - amplitude word ``w_a`` in use, 18 bits unsigned
   * - 0x020, 0x021
     - ``TONE_ROT_C0``, ``TONE_ROT_D0``
     - RO
     - 0x0000_8000, 0
     - phase 0's constants, fixed
   * - 0x020 + 2p, 0x021 + 2p
     - ``TONE_ROT_Cp``, ``TONE_ROT_Dp`` (p = 1 to 7)
     - RW
     - 0x0000_8000, 0
     - bits 17:0, rotation constants ``c_p`` and ``d_p`` of phase p (2^15 is
       1.0)

Skew estimator registers
------------------------

The skew estimator's registers are at top addresses 0x040 to 0x043 in the
sample domain, and 0x044 to 0x04F are unmapped. A write to ``SKEW_WINDOW``
applies to the window being counted, which closes once its count reaches the
new length. A window whose count already exceeds the new length closes on the
next counted vector. Formats and rules are those of :doc:`specification` (Skew
estimator).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x040
     - ``SKEW_WINDOW``
     - RW
     - 0x0001_0000
     - bits 19:0, vectors per window (0 and 1 both close a window on every
       vector)
   * - 0x041
     - ``SKEW_THRESH``
     - RW
     - 0x0000_8000
     - bits 31:0, dead band for ``D_p``, unsigned
   * - 0x042
     - ``SKEW_WINDOWS``
     - RO
     - 0
     - windows closed while enabled, 32 bits, wrapping
   * - 0x043
     - ``SKEW_LAST``
     - RO
     - 0
     - bits 15:0, the ``skew_step`` word of the last closed window

Resets
------

A reset of ``srst_n`` alone returns the lanes, ingress, egress, error path,
scheduler, estimator and tone loop to their reset state and starts a table
clear in every lane. ``dfe_valid`` stays low, and headers are refused, until
every lane reports the clear done (about 260 cycles after the synchronized
reset ends). A request outstanding when the sample side falls out of ready is
answered with status 3. The synchronized reset passes one more register, in
the west strip, in the east strip or beside each lane column, before it
reaches a unit of the sample domain (only the sample side of the request
crossing takes it directly), so samples are accepted from the fourth ``sclk``
edge after ``srst_n`` rises.

The packet parser runs in the configuration domain, so a write whose header
was taken before ``srst_n`` falls still takes its data word at once, and
``cfg_in_ready`` stays high while the parser waits for that word. The write is
answered with status 3 and is not carried out. If the data word does not come
within the timeout, the write is answered with status 2, whether or not the
sample domain is still in reset. In both cases the next word is taken as a
header, once ``cfg_in_ready`` is high again.

A reset of ``crst_n`` alone discards a partly received packet and any response
not yet sent, and holds the sample side of the crossing in reset. The sample
domain keeps running and keeps every coefficient. ``crst_n`` passes a two-flop
synchronizer, so the parser is reset on the third ``cclk`` edge after
``crst_n`` falls. A request word or response word can still move on the first
two edges, and such a word belongs to the packet that the reset discards. No
word moves on the third ``cclk`` edge after the fall, or on any later edge up
to and including the second edge after ``crst_n`` rises, because
``cfg_in_ready`` and ``cfg_out_valid`` are low on those edges. No response
word of a packet begun before the reset is sent. This holds from releases 1.2
and 2.1 on. In releases 1.1 and 2.0 both outputs still show the parser's
values from before the reset on the third edge, so after a pulse that is low
on exactly two edges a word can move on the first edge after the rise (see
Releases 1.2 and 2.1 in :doc:`specification`). ``cfg_in_ready`` rises within
eight ``cclk`` cycles of the rise when the sample domain is ready. A header is
accepted in the first ``cclk`` cycle in which ``cfg_in_ready`` is high after
the reset ends, and the first word after the reset is always taken as a
header. A request that the sample domain was carrying out is completed there,
but its response is discarded. The sample domain takes the next request only
once that access has ended, and answers it with its own status and data.

Each reset must be held low for at least two ``cclk`` cycles (5 ns), so that
the synchronizers of both domains see it. The configuration side drops its
request on the third ``cclk`` edge after ``crst_n`` falls, which can be after
the sample side of the crossing has left its own reset. The sample side
therefore takes a request only once it has seen the request level low since
its reset, so a request that the reset cut is never carried out a second time,
and its completion never answers the next request.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and write of one coefficient bank word on one edge
     - the read returns the old word
   * - configuration write and LMS update of one coefficient register on one
       edge (G+17)
     - the configuration write wins for that register; the update's other
       coefficients are applied
   * - configuration write of a coefficient register on G+16 of an update
     - the write is lost, because the update writes back on G+17 a sum formed
       from the value before it; this holds for a frozen coefficient (step
       exponent 31) too, which the update writes back unchanged
   * - configuration write of ``tau`` and a skew step on one edge
     - the configuration write wins
   * - table access while an update is in flight, or registered on the edge
       R = G of an accepted grant
     - the access waits until the update's write (G+17) and then sees its
       result
   * - grant on R+1 of a table access registered on R
     - the grant is dropped and counted in ``GRANTS_DROPPED``
   * - grant from R+2 on of a table access registered on R
     - the grant is accepted, given ``smp_valid`` and ``upd_enable``
   * - grant while ``smp_valid`` or ``upd_enable`` is low
     - the grant is dropped and counted in ``GRANTS_DROPPED``; in the block,
       ``upd_enable`` travels with the grant, so it is never low here (see
       Adaptation in :doc:`specification`)
   * - write to all lanes
     - each lane carries it out in its own time; the response comes once all
       eight are done
   * - read to all lanes
     - status 1, nothing is sent to a lane
   * - ``srst_n`` while a request is outstanding
     - status 3, unless the sample side had already completed the request, in
       which case it is answered with status 0 and its read data, which the
       reset leaves unchanged
   * - ``crst_n`` while a request is outstanding
     - no response; the next request starts afresh
   * - clip and clearing write of ``CLIPPED`` on one lane edge
     - the flag stays set
   * - clip and read of ``LANE_STATUS`` on one lane edge
     - the read returns the flag as it stood before the edge; the next read
       shows the clip
   * - clearing write to all lanes
     - every lane's flag is cleared on its own edge; a lane that clips on
       that edge keeps its flag
   * - clip while ``srst_n`` is asserted
     - cannot occur, since the reset also returns every coefficient to its
       reset value (gain 1.0), at which no sample clips; the flag is clear
       after the reset
   * - ``crst_n`` while a clearing write is outstanding
     - no response; the flag may or may not have been cleared, and a clip
       after the clearing edge is kept
