Segment finder interface
========================

This note defines what is seen at the pins and registers of both images.
Bit 0 is the least significant bit of every field. A field ``[a:b]`` spans
bits a down to b.

.. contents::
   :local:

Time base
---------

One BX counter (``bx_count``, 12 bits) runs on ``bx_ref``. It is cleared when
``PLL_BX`` locks and is then aligned once, so that the frame-pattern phase
received on group 0 plus that group's programmed offset equals the
counter's low three bits. The core and the outputs are held in reset until
the alignment. Where group 0 takes more than 2 ms to align, they are
released unaligned and held in reset again while the alignment is made. No
domain reset touches the counter. The specification's clocking section
gives the sequence.

An input frame is assigned to a BX by its pattern phase plus the group's
offset, never by the moment it is presented inside the receiver. Each
group's offset is programmed once for its cable, so that a frame is
assigned the BX in which its last bit reaches the input pins. That BX is
the frame's arrival BX.

Every item in the core carries the arrival BX of its newest hit, modulo 64,
as its stamp. The output frame that carries an item starts to leave the
output pins in BX ``stamp + 32``. This is the fixed pin-to-pin latency of
32 BX. A BX at the pins runs from one rising edge of the BX clock to the
next, and every output frame starts half a BX after its edge, apart from
the I/O and clock-tree delays of the device.

Hit word
--------

Each hit is a 24-bit word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [23:22]
     - ``layer``
     - layer in the superlayer, 0 to 3, 0 nearest the beam
   * - [21:15]
     - ``cell``
     - cell in the layer, 0 to 126; 127 marks an empty slot
   * - [14:5]
     - ``time_bx``
     - TDC time, BX count modulo 1024
   * - [4:0]
     - ``time_fine``
     - TDC time, 1/32 BX

The empty slot is the word ``0x3F8000`` (cell 127, all other bits zero). A
receiver treats any word with cell 127 as empty, whatever its other bits.

Within one superlayer, hits are sent at most one per BX in order of their
TDC time. The sender may hold a hit for at most 8 BX (the queueing limit)
before it sends it. The drift limit is 16 BX, so every hit of one muon
arrives within 24 BX of the muon's crossing.

Input link frame
----------------

Each of the four input groups carries one frame of 60 bits per BX on five
LVDS pairs at 480 Mb/s. Pair ``p`` (0 to 4) sends 12 bits per BX, bit 0
first. Bit 0 of every pair is a frame bit. Bits 1 to 11 of the five pairs
form the 55-bit payload.

.. list-table::
   :header-rows: 1

   * - Payload bits
     - Field
   * - [23:0]
     - ``hit0``, superlayer stream 0 of the group
   * - [47:24]
     - ``hit1``, superlayer stream 1 of the group
   * - [54:48]
     - ``crc7``

Payload bit ``11*p + k - 1`` is sent as bit ``k`` (1 to 11) of pair ``p``.

The frame bits of all five pairs carry the same 8-BX pattern. In a frame of
pattern phase ``n`` (0 to 7) every frame bit equals bit ``n`` of
``FRAME_PATTERN = 8'b0010_0111``. Phase ``n`` is the sender's BX count
modulo 8.

``crc7`` uses the polynomial x^7 + x^3 + 1 (0x09), seed 0x7F, no reflection
and no final inversion. It covers the 48 bits ``{hit1, hit0}`` fed from bit
47 down to bit 0.

Stream mapping:

.. list-table::
   :header-rows: 1

   * - Image
     - ``hit0`` of group g
     - ``hit1`` of group g
   * - phi
     - chamber g, SL1
     - chamber g, SL3
   * - theta
     - chamber 2g, theta SL
     - chamber 2g+1, theta SL

Superlayer pipeline ``s = 2g + k`` takes stream ``k`` of group ``g``.

Output frame
------------

Each of the four output groups sends one frame of 48 bits per BX on four
pairs. Pair ``q`` (0 to 3) sends 12 bits per BX, bit 0 first. Bit 0 of every
pair is a frame bit with the input's ``FRAME_PATTERN``, at the phase of the
slot's arrival BX count modulo 8. Bits 1 to 11 of the four pairs form a
44-bit payload: ``[39:0]`` is the primitive slot and ``[43:40]`` is
``crc4``. Payload bit ``11*q + k - 1`` is sent as bit ``k`` of pair ``q``.

``crc4`` uses the polynomial x^4 + x + 1 (0x3), seed 0xF, no reflection and
no final inversion, over the 40 slot bits fed from bit 39 down to bit 0. The
seed is non-zero, so a line held low fails the check.

While the BX clock is lost the outputs stop toggling. While the output
logic is in reset every pair sends zeros, and after its release the pairs
stay at zero until the first whole frame, whose frame bits follow the
pattern. A receiver checks the frame bits on every BX and counts pattern
errors with CRC errors.

Primitive slot
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [39:37]
     - ``quality``
     - 0 empty; 1 three hits in one SL; 2 four hits in one SL; 3 six hits
       (3+3); 4 seven hits (4+3 or 3+4); 5 eight hits (4+4); 6 and 7 unused
   * - [36]
     - ``chamber``
     - theta: which chamber of the group (0 for 2g, 1 for 2g+1); phi: 0
   * - [35:29]
     - ``t0_bx``
     - fitted crossing, BX count modulo 128 of the TDC time base
   * - [28:24]
     - ``t0_fine``
     - fitted crossing, 1/32 BX
   * - [23:11]
     - ``position``
     - global angle, two's complement, 2^-13 rad per LSB relative to the
       chamber's sector centre
   * - [10:0]
     - ``bending``
     - local bending angle, two's complement, 2^-9 rad per LSB

An empty slot is all zeros. The phi image sends qualities 3 to 5, the theta
image qualities 1 and 2.

.. include:: interface/ports.rst
.. include:: interface/registers.rst
.. include:: interface/host.rst
