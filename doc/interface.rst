SC-FDE burst demodulator: interface
===================================

The block has a sample input on the west edge, a soft-symbol output on the
east edge, a register port with the clocks and resets on the north edge and
the test ports on the south edge. Burst format, arithmetic and cycle budgets
are in *SC-FDE burst demodulator: block specification*. This document gives
what is seen at the ports and registers, fully enough to verify from.

Ports
-----

=============  =====  =====  ========  ==========================================
port           dir    width  clock     function
=============  =====  =====  ========  ==========================================
clk_core       in     1                core clock, 82.5 MHz
clk_reg        in     1                register port clock, 25 MHz, asynchronous
rst_core_n     in     1                core reset, active low, asynchronous assert
rst_reg_n      in     1                register port reset, active low
w_valid        in     1      clk_core  a sample is presented
w_ready        out    1      clk_core  the block accepts the sample
w_i, w_q       in     12     clk_core  sample, two's complement
w_carrier      in     4      clk_core  carrier of the sample
w_tag          in     8      clk_core  burst tag, read with the first sample
w_first        in     1      clk_core  first sample of a burst
w_last         in     1      clk_core  last sample of a burst
e_valid        out    1      clk_core  a soft symbol is presented
e_ready        in     1      clk_core  the receiver accepts it
e_i, e_q       out    8      clk_core  soft symbol, two's complement
e_carrier      out    4      clk_core  carrier of the burst
e_tag          out    8      clk_core  tag of the burst
e_first        out    1      clk_core  first symbol of a burst
e_last         out    1      clk_core  last symbol of a burst
r_req          in     1      clk_reg   access request
r_ack          out    1      clk_reg   access done
r_write        in     1      clk_reg   1 for a write
r_addr         in     16     clk_reg   byte address
r_wdata        in     32     clk_reg   write data
r_rdata        out    32     clk_reg   read data, valid while r_ack is high
test_mode      in     1                test modes; 0 in operation
scan_en        in     1                scan shift; 0 in operation
scan_in        in     8                scan chain inputs
scan_out       out    8                scan chain outputs
=============  =====  =====  ========  ==========================================

Every output comes from a register. Every data input goes only to a
register at its pin. ``w_valid`` drives only the load enable of the west
input registers, and ``e_ready`` only the load enables of the east output
register and the skid register behind it, so a transfer is decided in the
cycle in which it happens. The clocks, the resets and the test inputs are
the exceptions.

West and east ports
-------------------

Both are valid/ready ports. A transfer happens in a cycle in which valid and
ready are both high at the rising edge of ``clk_core``. The sender must keep
valid high and the payload unchanged until the transfer. The block never
lowers ``e_valid`` without a transfer and never changes the payload under
``e_valid``. ``w_ready`` may rise and fall whether or not ``w_valid`` is high.
Rules for which samples the block accepts, and when ``w_ready`` is low, are
in the block specification (Burst handling, Flow control at the west port).
Both ports are idle (``w_ready`` and ``e_valid`` low) while ``rst_core_n`` is
asserted. Because ``w_ready`` is decided one cycle ahead, it may fall one
sample before the sample that has to wait (block specification, Flow
control at the west port).

East backpressure of any length loses nothing. When it lasts, the bank
slots fill with finished blocks, data blocks wait at the west port, and
``w_ready`` stays low until symbols move again.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``clk_reg``:

1. The host raises ``r_req`` with ``r_write``, ``r_addr`` and ``r_wdata``,
   and holds all four until step 3.
2. The block performs the access and raises ``r_ack``. For a read,
   ``r_rdata`` is valid from that edge until ``r_ack`` falls.
3. The host lowers ``r_req``.
4. The block lowers ``r_ack``. The host may then start the next access.

The block samples the access at the first rising edge of ``clk_reg`` at
which ``r_req`` is high and the port is idle (the sampling edge), passes it
to ``clk_core`` through a two-stage synchronizer and commits it at the
third rising edge of ``clk_core`` after that edge, or one edge later. With
the clocks at 82.5 and 25 MHz, the edges of ``r_ack`` are:

* It rises at the third to fifth rising edge of ``clk_reg`` after the
  sampling edge, and at the third when neither synchronizer takes an extra
  cycle. A ``REF_DATA`` write that is not refused can raise it up to one
  edge later, because it also waits one to three ``clk_core`` cycles for a
  free cycle on its weight memory. Only the weight unit's writes go ahead
  of it there, and they reach each memory in pairs of cycles, so the write
  waits behind at most one pair.
* It falls at the second rising edge of ``clk_reg`` after ``r_req`` falls,
  or at the third to fifth edge after it rose if that is later.

Registers
---------

All registers are 32 bits wide at byte addresses. Reserved bits read as 0
and ignore writes. An address not listed reads as 0 and ignores writes.
Reads have no side effects.

========  ============  ======  ===================================================
address   name          access  function
========  ============  ======  ===================================================
0x0000    ID            RO      0x0FDE0001
0x0004    CONTROL       RW      bit 0 ``enable``: accept samples (reset 0);
                                bit 4 ``ref_active``: reference copy taken by
                                new bursts (reset 0)
0x0008    STATUS        RO/W1C  bit 0 ``overflow``, bit 1 ``stray``, bit 2
                                ``malformed``, bit 3 ``ref_refused`` (sticky,
                                write 1 to clear); bit 8 ``ref_busy0``, bit 9
                                ``ref_busy1``, bit 12 ``open0``, bit 13 ``open1``
                                (live, read only)
0x000C    NOISE         RW      noise term of the MMSE weights, unsigned (reset 0)
0x0010    REF_ADDR      RW      bits 7:0, the bin that the next ``REF_DATA``
                                write goes to (reset 0)
0x0014    REF_DATA      WO      bits 15:0 real and 31:16 imaginary part of the
                                reference bin; reads as 0
0x0018    BURSTS        RO      bursts opened since reset (aborted ones too, not
                                those dropped for overflow), modulo ``2^32``
0x001C    BLOCKS        RO      data blocks whose last symbol has left the east
                                port since reset, modulo ``2^32``
0x0020    LLR_CONTROL   RO      reserved for the LLR revision; reads as 0
0x0024    LLR_SCALE     RO      reserved for the LLR revision; reads as 0
========  ============  ======  ===================================================

STATUS bits
~~~~~~~~~~~

* ``overflow``: a first sample arrived while two bursts were open.
* ``stray``: a sample that is not a first sample arrived on a carrier with no
  open burst.
* ``malformed``: a burst was aborted by ``w_last`` on a sample other than the
  last of a data block, or by a first sample on its carrier.
* ``ref_refused``: a ``REF_DATA`` write was refused because the inactive copy
  was busy.
* ``ref_busy0``, ``ref_busy1``: the copy is busy (block specification, Burst
  handling).
* ``open0``, ``open1``: the context holds an open burst.

A west transfer at ``clk_core`` edge X changes ``open0`` and ``open1`` at
edge X+1. At edge X+2 it sets its sticky bit (``overflow``, ``stray`` or
``malformed``), counts in ``BURSTS``, and sets or frees ``ref_busy0`` or
``ref_busy1``. A read returns the values from before its commit edge. A
sticky bit that is set in the same cycle as a write of 1 to it stays set.

Reference spectrum
~~~~~~~~~~~~~~~~~~

``REF_DATA`` writes bin ``REF_ADDR`` of the copy that ``CONTROL.ref_active``
does not select, then increments ``REF_ADDR`` (modulo 256). A write while that
copy is busy is acknowledged but not performed: the bin is not written,
``REF_ADDR`` does not change and ``ref_refused`` is set. To load both copies
after power-up, the host writes 256 bins, flips ``ref_active``, and writes
256 bins again. Changing ``ref_active`` is always allowed; each burst keeps the
copy that it took at its first sample.

Where requests meet
-------------------

==========================================  ==================================================
case                                        outcome
==========================================  ==================================================
register write during traffic               takes effect at its commit edge, and an event at
                                            that edge sees the old value; bursts already
                                            open keep their reference copy; ``NOISE`` is read
                                            by the weight unit when it starts a burst's
                                            weights
``REF_DATA`` write to a busy copy           refused as above
``ref_active`` flipped during a burst       the open burst keeps its copy; later bursts take
                                            the new one
``REF_DATA`` while forward pass 3 reads     the write takes one cycle of the memory ahead
  the weight memories                       of the pass's reads; it waits only while the
                                            weight unit writes that memory
W1C write to STATUS while an event sets     the bit stays set
  the same bit
third burst while two are open              first sample dropped, ``overflow``; its other
                                            samples dropped as stray; the open bursts are
                                            unaffected
``w_last`` on a sample that does not end     the burst aborts, ``malformed``; complete data
  a data block                              blocks are sent, no ``e_last``
``w_first`` on a carrier with an open       the open burst aborts as above and the sample
  burst                                     starts a new burst
sample of a carrier with no open burst      dropped, ``stray``
``CONTROL.enable`` cleared                  transfers stop from the second ``clk_core`` edge
                                            after the commit edge; a transfer at the first
                                            edge sees the write's other fields (a first
                                            sample takes its ``ref_active``); an open burst
                                            continues when ``enable`` is set again
long east backpressure                      nothing is lost; ``w_ready`` falls once the bank
                                            slots are full
``rst_core_n`` during a register access     performed once after the core reset on reset
                                            state, unless finished and then acknowledged;
                                            a finished access (at its commit edge, a
                                            ``REF_DATA`` write at the end of its memory
                                            wait) is acknowledged if the reset asserts after
                                            the third ``clk_reg`` edge after that edge,
                                            performed again if before the first, either
                                            between them; a high ``r_ack`` stays high until
                                            ``r_req`` falls
``rst_reg_n`` during a register access      no acknowledge; a write takes effect, whole, if
                                            the reset asserts after the second ``clk_core``
                                            edge after the sampling edge (or after a core
                                            reset's release), none if before the first,
                                            either between them; a waiting ``REF_DATA``
                                            write is still performed; a request still high
                                            at the first sampling edge after the reset is a
                                            new access, so a write that took effect is
                                            performed again (a ``REF_DATA`` write fills two
                                            bins)
both resets during a register access        no acknowledge; the ``rst_reg_n`` rule decides,
                                            and a core reset after the commit edge undoes
                                            the write
``rst_core_n`` during traffic               open bursts and queued blocks are lost; ports
                                            idle; registers at reset values
``rst_reg_n`` during traffic                traffic continues; register port idle
==========================================  ==================================================

The order of two accesses is free only in the sense that the host issues
them one at a time; the port has no outstanding accesses.

LLR revision
------------

The final revision implements ``LLR_CONTROL``. ``LLR_SCALE`` stays reserved
and reads as 0. Every other register, and the register port itself, is as
above. The format of the LLRs is in the block specification (LLR output),
as a proposal that the hub customer has not approved yet.

========  ============  ======  ===================================================
address   name          access  function
========  ============  ======  ===================================================
0x0020    LLR_CONTROL   RW      bit 0 ``enable``: send LLRs in place of soft
                                symbols (reset 0 by ``rst_core_n``)
========  ============  ======  ===================================================

While ``enable`` is 0 the east port carries the base revision's soft
symbols in the base revision's cycles. While it is 1, ``e_i`` and ``e_q``
carry LLRs from -127 to 127 in units of 1/4, and the other east fields and
the handshake keep their meaning. Software can tell the revisions apart by
writing 1 to ``LLR_CONTROL``, which the base revision reads back as 0.

==========================================  ==================================================
case                                        outcome
==========================================  ==================================================
``LLR_CONTROL`` written while no data       every later block takes the new value
  block is between its last sample and
  its last symbol
``LLR_CONTROL`` written while blocks are    each block goes out wholly as LLRs or wholly as
  in flight                                 soft symbols; a block whose last sample was
                                            accepted after the write's acknowledge takes
                                            the new value, one whose first symbol left before
                                            the write's request the old one, and one in
                                            between either
``rst_core_n``                              ``enable`` returns to 0
``rst_reg_n``                               ``enable`` keeps its value
==========================================  ==================================================

Resets
------

========================  ======================  ===============================================
reset                     minimum length           what it clears
========================  ======================  ===============================================
``rst_core_n``            4 ``clk_core`` cycles    the ``clk_core`` domain; the ``clk_reg`` side
                                                   sees it through a synchronizer and samples no
                                                   new access meanwhile
``rst_reg_n``             4 ``clk_reg`` cycles     the ``clk_reg`` domain, which withdraws the
                                                   request to the core
========================  ======================  ===============================================

Both resets may be asserted together, and in any order. Each is released
inside the block through a two-stage synchronizer on its own clock.
