Lateen-DFE interface
====================

This note gives what is seen at the ports and registers of ``lateen_dfe``,
fully enough to verify the block from. ``lateen_dfe4`` has the same ports
and registers with ``NUM_CARRIERS`` = 4. The arithmetic behind the samples is
in the specification (Lateen-DFE specification, Data path).

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Range
     - Meaning
   * - ``NUM_CARRIERS``
     - 3
     - 3 to 5
     - carrier paths, engine lanes and coefficient SRAMs

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``dsp_clk``
     - in
     - 1
     -
     - 1,105.92 MHz, from controller A's source
   * - ``conv_clk``
     - in
     - 1
     -
     - 491.52 MHz, from the converter PLL
   * - ``mgmt_clk``
     - in
     - 1
     -
     - 250 MHz, from the controller fabric
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz, scan shift only
   * - ``dsp_rst_n``, ``conv_rst_n``, ``mgmt_rst_n``
     - in
     - 1
     - async
     - active-low resets, at least 64 ns
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``test_se``
     - in
     - 1
     - ``scan_clk``
     - scan enable
   * - ``test_trigger``
     - in
     - 1
     - async
     - capture trigger, rising edge, held high for at least 24 and low for
       at least 8 ``conv_clk`` cycles
   * - ``test_si``
     - in
     - 8
     - ``scan_clk``
     - scan chain inputs
   * - ``test_so``
     - out
     - 8
     - ``scan_clk``
     - scan chain outputs
   * - ``conv_in_i``, ``conv_in_q``
     - in
     - 16
     - ``conv_clk``
     - one sample per cycle
   * - ``conv_out_i``, ``conv_out_q``
     - out
     - 16
     - ``conv_clk``
     - one sample per cycle, registered
   * - ``mgmt_in_tdata``
     - in
     - 32
     - ``mgmt_clk``
     - request stream
   * - ``mgmt_in_tvalid``, ``mgmt_in_tlast``
     - in
     - 1
     - ``mgmt_clk``
     -
   * - ``mgmt_in_tready``
     - out
     - 1
     - ``mgmt_clk``
     - low while ``mgmt_rst_n`` is asserted, falling with the pin
   * - ``mgmt_out_tdata``
     - out
     - 32
     - ``mgmt_clk``
     - response stream
   * - ``mgmt_out_tvalid``, ``mgmt_out_tlast``
     - out
     - 1
     - ``mgmt_clk``
     - ``mgmt_out_tvalid`` low from the second ``mgmt_clk`` edge after
       ``mgmt_rst_n`` falls
   * - ``mgmt_out_tready``
     - in
     - 1
     - ``mgmt_clk``
     -

Both streams follow AXI4-Stream: a word transfers at a rising edge of
``mgmt_clk`` where ``tvalid`` and ``tready`` are both high, and ``tvalid``
never falls before its word has transferred. A fabric that keeps
``mgmt_out_tready`` high can take up to two more words of a response cut
by ``mgmt_rst_n``.

Converter ports carry two's complement samples with no valid signal. After
``conv_rst_n`` rises the first sample taken is the one present at the fourth
rising edge of ``conv_clk``. ``conv_out`` is zero from the second ``conv_clk``
edge after ``conv_rst_n`` falls, and after any restart of the tx FIFO until
it has refilled to 8 words.

Packets
-------

Every request is one packet, ended by ``tlast``, and gets exactly one
response packet. Requests are served in order. The first word of a request
is its header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - opcode
   * - 23:16
     - tag, returned in the response
   * - 15:0
     - operand (below)

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Operand
     - Words after the header
     - Response data
   * - 0x00
     - ``NOP``
     - ignored
     - none
     - none
   * - 0x01
     - ``WRITE``
     - first register address
     - 1 to 64 data words, written to consecutive addresses
     - none
   * - 0x02
     - ``READ``
     - first register address
     - one word, the count ``N`` (1 to 64)
     - ``N`` words
   * - 0x03
     - ``COEF_LOAD``
     - carrier [15:12], preset [11:9], both [8]
     - exactly 32 words, coefficient ``k`` in bits 15:0 of word ``k``
     - none
   * - 0x04
     - ``CROSSFADE``
     - carrier [15:12], preset [11:9], length code ``m`` [3:0]
     - none
     - none
   * - 0x05
     - ``PMAP_READ``
     - first bin [7:0]
     - one word, the count ``N`` (1 to 256)
     - ``N`` words, bins wrapping after 255

Operand bits outside these fields, and bits 31:16 of a coefficient word,
are ignored.

The response header has the request's opcode in 31:24, its tag in 23:16,
the status in 15:8 and zero in 7:0. Data words follow, and the last word of
the packet has ``tlast``. A request whose status is not ``OK`` gets no data
words.

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0x00
     - ``OK``
     - done
   * - 0x01
     - ``BAD_REQUEST``
     - unknown opcode, carrier, count, length code or packet length;
       nothing was done
   * - 0x02
     - ``REFUSED``
     - refused by the engine's fade rules; nothing was done
   * - 0x03
     - ``IN_RESET``
     - the dsp domain was in reset; nothing was done there
   * - 0x04
     - ``BAD_ADDRESS``
     - a register address outside the map; writes before it were done

A packet whose length does not match its opcode is answered with
``BAD_REQUEST`` once its ``tlast`` has arrived, and nothing is done. A
``COEF_LOAD`` of the wrong length is ``BAD_REQUEST`` even where the fade
rules would refuse it. A ``WRITE`` is buffered and executed after its
``tlast``, word by word in address order. It stops at the first bad address
or refused word, and the words before it stay written. Writes to read-only
registers are ignored and answered ``OK``. A ``READ`` returns no data
unless every address is good. A ``COEF_LOAD`` is checked against the fade
rules once, at its header, and then writes its 32 words. A dsp reset during
the load stops it with ``IN_RESET``, and the words before it stay written.
A ``CROSSFADE`` is answered once the engine has accepted or refused it, not
when it ends.

A request to the dsp domain accepted while it is seen in reset ends with
``IN_RESET`` even if the reset ends meanwhile, because the rewrite of the
dsp-side registers comes first. A ``READ`` of only ``ID``, ``STATUS``,
``RESET_STATE`` or RW registers, and a ``WRITE`` of only ``STATUS`` or
read-only registers, is served as usual. Where a request meets a bad
address as well, a ``WRITE`` is answered ``BAD_ADDRESS``, with the words
before it written, and a ``READ`` takes the status of its first failing
address. A ``PMAP_READ`` whose ``OK`` header has gone out when a dsp reset
cuts it keeps its length, and its remaining words are zero.

Registers
---------

Addresses are in 32-bit words. Carrier ``c`` has its block at
``0x0100 + 0x10 * c``. Unused bits read as zero and ignore writes. An
address outside the table gives ``BAD_ADDRESS``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C440300 + ``NUM_CARRIERS`` at revision 3
     - [7:0] ``NUM_CARRIERS``, [15:8] die revision, [31:16] 0x4C44
   * - 0x0001
     - ``STATUS``
     - RW1C
     - 0
     - [0] ``TX_UNDERFLOW``, [1] ``RX_OVERFLOW``, [2] ``REFUSED_SEEN``,
       [3] ``REQUEST_ERROR`` from revision 1
   * - 0x0002
     - ``RESET_STATE``
     - RO
     - 0
     - [0] dsp in reset, [1] conv in reset
   * - 0x0100 + 0x10c
     - ``CARRIER_CTRL``
     - RW
     - 0
     - [0] enable, [1] track enable, [6:4] preset, [12:8] ``track_shift``
   * - 0x0101 + 0x10c
     - ``NCO_FCW``
     - RW
     - 0
     - [31:0] frequency word, ``f = fcw * 122.88 MHz / 2^32``
   * - 0x0102 + 0x10c
     - ``TRACK_LIMIT``
     - RW
     - 0
     - [15:0] step limit, [31:16] step limit while fading
   * - 0x0103 + 0x10c
     - ``ACTIVE_HALF``
     - RW
     - 0
     - [7:0] active-half bit of each preset
   * - 0x0104 + 0x10c
     - ``TRACK_CORR``
     - RO
     - 0
     - [31:0] current correction
   * - 0x0105 + 0x10c
     - ``FADE_STATE``
     - RO
     - 0
     - [0] fading, from the engine's acceptance of a crossfade to the end
       of its last frame, [3:1] preset of the last accepted crossfade,
       [16:8] ``alpha``
   * - 0x0200
     - ``SCAN_CTRL``
     - RW
     - 0
     - [0] enable, [6:4] ``dwell``
   * - 0x0201
     - ``THRESHOLD``
     - RW
     - 0
     - [31:0] active-bin threshold
   * - 0x0202
     - ``SCAN_STATUS``
     - RO
     - 0
     - [15:0] sweeps done, [24:16] active bins of the last sweep
   * - 0x0208 to 0x020F
     - ``ACTIVE_MAP``
     - RO
     - 0
     - bit ``b mod 32`` of word ``b / 32`` is set when the last power of
       bin ``b`` exceeded ``THRESHOLD`` and cleared when it did not

Reads of RW registers return the management unit's master copy. Reads of RO
registers other than ``ID`` and ``RESET_STATE`` cross to the dsp domain.
``STATUS`` collects its bits from every domain and is cleared by writing
ones. Writing zero to a bit leaves it. A bit set in the same cycle as its
clear stays set, and the management reset clears every bit.

``REFUSED_SEEN`` is set when a response header goes out with status
``REFUSED``, and ``RX_OVERFLOW`` when a word reaches a full rx FIFO.
``REQUEST_ERROR`` is set when a response header goes out with status
``BAD_REQUEST`` or ``BAD_ADDRESS``. ``OK``, ``REFUSED`` and ``IN_RESET``
leave it. It exists from revision 1. At revision 0 bit 3 reads 0 and
ignores writes, like any unused bit, so software must read a revision of at
least 1 in ``ID[15:8]`` before it relies on ``STATUS[3]``.

``ID[15:8]`` is the die revision. It counts base-layer and metal changes
together, and the rest of ``ID`` never changes.

.. list-table::
   :header-rows: 1

   * - ``ID[15:8]``
     - Die
     - ``REQUEST_ERROR``
   * - 0
     - release 1.4 base layers
     - no
   * - 1
     - release 1.4.1, a metal fix on the 1.4 base layers
     - yes
   * - 2
     - release 1.5 base layers
     - yes
   * - 3
     - release 1.6 base layers
     - yes
   * - 4
     - the next metal fix on the 1.6 base layers
     - yes

Each bit of the revision is driven by one cell of a pair of tie cells, one
tied high and one tied low, so a revision that changes metal layers alone
moves a bit by joining its net to the other cell.

Writing ``ACTIVE_HALF`` is for restoring a saved state. It is refused while
the carrier is fading, and from the engine's report of the fade's end until
that end reaches the master copy. A write executed in the few ``dsp_clk``
cycles between the end of the last frame and that report is done, and its
bits stand in the engine and in the master copy.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Management write of coefficient word ``w`` against an engine read of
       the same word
     - The engine read has priority. The load's read-modify-write waits for
       an idle cycle of that SRAM, so the read sees the old word or the new
       one, never a mix. A load only touches the standby half, so the live
       filter is unchanged unless ``both`` is set.
   * - ``PMAP_READ`` of bin ``b`` against the scanner's write of bin ``b``
     - The scanner write has priority and the read takes the next idle
       cycle, so the read returns the new value.
   * - Preset change (a write of ``CARRIER_CTRL`` that keeps the preset is
       no change) or second crossfade against a running crossfade of the
       same carrier
     - Refused with ``REFUSED``. The running fade and the preset are
       unchanged.
   * - ``COEF_LOAD`` of a preset that is fading, or whose flipped bit has
       not yet reached the master copy
     - Refused with ``REFUSED``. No word is written. After a management
       reset, a fade started before it is not held pending, so a load of
       its preset is refused only if the engine still fades it when the
       load's first word arrives.
   * - ``CROSSFADE`` of a preset whose load is unfinished
     - Cannot happen from one controller, because requests are served in
       order and a load answers only when its last word is written. A load
       cut by a management reset is over, and the words written before the
       cut stay.
   * - Any request to the dsp domain while it is in reset
     - ``IN_RESET``. A write still updates the master copy, which is
       written to the dsp side when its reset ends.
   * - Two crossfades on different carriers, or on different presets of
       different carriers
     - Both run. The order is free.
