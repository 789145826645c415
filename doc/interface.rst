Ladysmith-LIN interface
=======================

The block has two clock domains. The core domain (``clk``) carries the sample
streams, and the APB domain (``pclk``) carries the register interface. The
function behind the ports is specified in ``specification.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - notch south face
     - core clock, 833 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ``south_data``
     - in
     - 32
     - ``clk``
     - south
     - two own samples, bits 15:0 the earlier
   * - ``south_burst``
     - in
     - 1
     - ``clk``
     - south
     - high while the injected burst is on ``south_data``, aligned with it
   * - ``west_data``
     - in
     - 32
     - ``clk``
     - west
     - raw stream of the band below (tied to zero in the first band of a row)
   * - ``east_data``
     - out
     - 32
     - ``clk``
     - east
     - own raw stream, forwarded with a latency of 3 stages
   * - ``north_data``
     - out
     - 32
     - ``clk``
     - north, east of the notch
     - two corrected samples, latency 12 stages
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - south
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - south
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - south
     - byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - south
     - read data, zero outside a read's access phase
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - transfer end and error
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - south
     - shift enable and test mode, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - south
     - eight scan chains

``west_data`` and ``east_data`` sit at identical offsets below the notch, so
abutted instances connect straight across. Every bit of both is registered at
its edge.

Stream timing
~~~~~~~~~~~~~

A word on ``south_data`` that is captured at edge ``t`` appears on
``east_data`` after edge ``t + 2`` and, corrected, on ``north_data`` after edge
``t + 11``. Both outputs read zero from the fourth rising ``clk`` edge after
``rst_n`` falls until the first word captured after the reset reaches them. The
neighbor word that arrives on ``west_data`` is captured at edge ``t + 3`` and
belongs to the same sample indices as the own word captured at ``t``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
     - Minimum delay
     - Load or driver
   * - ``west_data`` in
     - 300 ps
     - 0
     - BUFx2_ASAP7_75t_R
   * - ``east_data`` out
     - 300 ps
     - -20 ps (changes no earlier than 20 ps after the mean clock arrival)
     - 3 fF
   * - ``south_data``, ``south_burst`` in
     - 375 ps
     - 0
     - BUFx2_ASAP7_75t_R
   * - ``north_data`` out
     - 450 ps
     - 0
     - 10 fF
   * - APB in and out
     - 4 ns
     - 0
     - BUFx2_ASAP7_75t_R, 10 fF

Every delay counts from the mean clock arrival at the block's registers at each
corner. The chip balances instances by that arrival, and the integration notes
give it at SS, TT and FF.

In shift mode the constraints take one tester edge to reach the ``clk`` and
``pclk`` pins at once, so the paths between the two clocks have only the worst
hold slack below to spare. The chip may deliver ``pclk`` at most 21.0 ps after
``clk`` and ``clk`` at most 27.3 ps after ``pclk`` at the pins in shift mode, the
fast corner's figures, which bind.

.. list-table::
   :header-rows: 1

   * - Shift hold between the clocks
     - SS
     - TT
     - FF
   * - ``clk`` to ``pclk``
     - +71.2 ps
     - +39.3 ps
     - +21.0 ps
   * - ``pclk`` to ``clk``
     - +62.1 ps
     - +43.7 ps
     - +27.3 ps

The figures are those of release 1.4's hand-off database from run r09, on its
extraction with the constraints' 8 ps hold uncertainty and 5% derate
(``make shift-crossing``, one session a corner).

APB transfers
-------------

The APB interface follows APB3. A register without core access completes in its
access phase with no wait state. A ``CONTROL.ARM`` write takes one wait state,
and more while the previous calibration's handshake is still closing. A transfer
that needs the core (a tap load, a window access, a capture read, an abort) holds
``apb_pready`` low until the core's acknowledge has passed back through the
synchronizers, which takes about four to six ``pclk`` cycles. ``apb_pslverr`` is
valid with ``apb_pready``.

Any access to an unmapped or misaligned address, a write to a read-only register
and a read of a write-only register end with PSLVERR and have no effect; such a
read returns zero. During the APB reset ``apb_pready`` is held low, so no
transfer completes, and from release 1.2 it stays low after the reset until the
core side has been through it. Because ``presetn`` is synchronized, a transfer can still
complete in the first two ``pclk`` cycles after ``presetn`` falls.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4C4E_0104
     - bits 3:0 ``NUM_ACCUMULATORS``, bits 15:8 version 1, bits 31:16 0x4C4E
   * - 0x004
     - ``CONTROL``
     - WO
     -
     - bit 0 ARM, bit 1 ABORT
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - see below
   * - 0x00C
     - ``KERNEL_SELECT``
     - RW
     - 0
     - bits 6:0 entry; a write loads that entry's taps
   * - 0x010
     - ``CAL_TARGET``
     - RW
     - 0
     - bits 6:0, entry written by the next calibration
   * - 0x014
     - ``CAL_TAG``
     - RW
     - 0
     - bits 15:0, range and temperature tag of the next entry
   * - 0x018
     - ``CAL_CYCLES``
     - RO
     - 0
     - bits 15:0, calibration time of the last calibration that wrote an entry
   * - 0x020 + 4i
     - ``PHASOR_i`` (i = 0 to 11)
     - RW
     - 0
     - phasor table entry, see below
   * - 0x060
     - ``WINDOW_CONTROL``
     - WO
     -
     - bits 6:0 entry, bit 8 write (1) or read (0)
   * - 0x070 + 4j
     - ``WINDOW_DATA_j`` (j = 0 to 3)
     - RW
     - none
     - bits ``32j+31:32j`` of the window entry
   * - 0x080
     - ``CAPTURE_INDEX``
     - RW
     - 0
     - bits 9:0, capture word for the next capture read
   * - 0x084
     - ``CAPTURE_DATA_LOW``
     - RO
     - 0
     - a read fetches word ``CAPTURE_INDEX`` and returns its bits 31:0
   * - 0x088
     - ``CAPTURE_DATA_HIGH``
     - RO
     - 0
     - bits 63:32 of the word fetched by the last capture read

Unused bits read as zero and are ignored on writes.

``STATUS``
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - BUSY
     - a calibration is open: armed, capturing or computing
   * - 1
     - DONE
     - the last calibration wrote its kernel entry
   * - 2
     - ABORTED
     - the last calibration ended without a kernel write
   * - 3
     - SHORT_BURST
     - the last calibration saw the burst end before 1,024 words
   * - 6:4
     - TERM_ERROR
     - divisor-floor flags of the square (bit 4), cube (bit 5) and cross (bit 6)
       terms, set only with DONE
   * - 8
     - CORE_RESET
     - the core domain is in reset

BUSY is set when an ARM is accepted and cleared when the calibration's result
arrives, or when CORE_RESET is seen. DONE, ABORTED, SHORT_BURST and TERM_ERROR
are cleared when an ARM is accepted and set by the result. A calibration ended by
a core reset reports ABORTED.

``PHASOR_i``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - frequency
     - frequency word ``f``, in 1/256 of the sample rate
   * - 8
     - stream
     - 0 own samples, 1 neighbor samples
   * - 9
     - role
     - 0 fundamental, 1 distortion
   * - 11:10
     - term
     - 0 square, 1 cube, 2 cross, 3 unused (the entry is not solved)
   * - 15:12
     - a
     - first fundamental of a distortion entry
   * - 19:16
     - b
     - second fundamental
   * - 23:20
     - c
     - third fundamental (cube only)

Commands
--------

.. list-table::
   :header-rows: 1

   * - Write
     - Accepted when
     - Effect
   * - ``CONTROL.ARM``
     - not BUSY, not CORE_RESET
     - opens the calibration handshake; BUSY is set in the same transfer
   * - ``CONTROL.ABORT``
     - not both BUSY and CORE_RESET
     - when BUSY, the core ends the calibration, and the transfer ends once the
       calibration has ended. BUSY then reads 0 and ABORTED 1 with no kernel
       write, or DONE 1 with the entry written if the kernel write came first.
       Otherwise it has no effect and takes no wait state
   * - ``KERNEL_SELECT``
     - not CORE_RESET
     - stores the entry and loads its taps; the transfer ends after the taps
       are active
   * - ``WINDOW_CONTROL`` read
     - not CORE_RESET
     - reads the entry into ``WINDOW_DATA_0`` to ``WINDOW_DATA_3``
   * - ``WINDOW_CONTROL`` write
     - not CORE_RESET
     - writes ``WINDOW_DATA_0`` to ``WINDOW_DATA_3`` to the entry
   * - read of ``CAPTURE_DATA_LOW``
     - not BUSY, not CORE_RESET
     - reads capture word ``CAPTURE_INDEX``
   * - write of ``CAL_TARGET``, ``CAL_TAG``, ``PHASOR_i``
     - not BUSY
     - stores the value

A write or read that is not accepted ends with PSLVERR and changes nothing,
except that ``KERNEL_SELECT`` keeps the written entry. ARM and ABORT written
together are refused. A write of ``CONTROL`` with neither bit set has no effect.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - solver kernel write and a tap load or window access of the same entry
     - each access is whole: a tap load or window read returns either the old
       or the new entry, and after a window write the entry holds either the
       window data or the solver's entry, never a mix; the order is free at the
       ports (inside the kernel bank the solver's write goes first when both
       arrive in one cycle)
   * - tap load or window access while a calibration runs
     - served; the kernel bank is independent of the capture memories
   * - kernel select during a tap load
     - the second write waits, because one command is open at a time; its load
       follows the first
   * - capture read while BUSY
     - refused with PSLVERR; the passes own the capture memories
   * - capture read in idle after a calibration
     - served with the clock gate held open for the read
   * - configuration write while BUSY
     - refused with PSLVERR; the value is unchanged
   * - core reset during a core access
     - the transfer ends with PSLVERR, unless the core completed the access and
       its answer reached the APB side first, when it ends normally. The access
       took effect only if the core completed it before the reset, so software
       repeats it after PSLVERR (release 1.4; in earlier releases the reset set
       the answer's error bit from the fifth ``clk`` edge after ``rst_n`` fell,
       while the APB side could still take it)
   * - APB reset during a core access
     - the request is dropped unless the core side executes it before the reset
       reaches that side (up to three ``clk`` cycles after the reset reaches the
       APB side); it is never executed later, and its operands and window data
       do not change meanwhile, because no transfer is taken up until the core
       side has been through the reset (release 1.2; release 1.1 could miss a
       reset shorter than a ``clk`` cycle, see the specification)
   * - two APB resets in quick succession
     - with each pulse at least its minimum (specification, Resets), the hold of
       the second ends only on the core side's answer to that pulse, so the
       first transfer after the second pulse waits until the core side has been
       through it and is then served. Shorter pulses are outside the
       specification
   * - core reset during a calibration
     - the calibration ends without a kernel write; BUSY clears and ABORTED is
       set
   * - APB reset during a calibration
     - the calibration ends without a kernel write, unless the write's edge comes
       before the abort reaches the sequencer (up to four ``clk`` edges after the
       hold rises, see the specification, Resets during a calibration); such a
       write holds the calibration's own result at its own target with its own
       tag (release 1.3; release 1.2 and earlier wrote it to entry 0 with tag
       0). The APB registers reset, and DONE is not reported either way
   * - power-up
     - both resets asserted, each for at least its minimum, with both clocks
       running. The first transfer after ``presetn`` rises waits until the core
       side has been through the reset and is then served. A shorter
       ``presetn`` pulse is outside the specification
   * - first APB access after ``presetn`` rises
     - waits with PREADY low until the core side has been through the reset,
       then is served normally. A register read started in the first ``pclk``
       cycle after the rise takes five or six wait states at the nominal clocks
       and ends within four ``clk`` and nine ``pclk`` cycles after ``presetn``
       rises at any clock ratio, one cycle in each domain more than the register
       path takes, for a synchronizer that resolves an edge late. A command such as a tap load then waits for its
       own answer (release 1.2; release 1.1 waited two to three ``pclk``
       cycles)
   * - first core access after ``rst_n`` rises
     - refused with PSLVERR while ``STATUS.CORE_RESET`` still reads 1, served
       normally once it reads 0. CORE_RESET follows ``rst_n`` by up to three
       ``clk`` and three ``pclk`` cycles on both edges, so at ``clk`` 100 ns it
       rises only after a minimum pulse has ended. It falls within three ``clk``
       and three ``pclk`` cycles after ``rst_n`` rises (32.5 ns at the nominal
       clocks, 330 ns at ``clk`` 100 ns), so software waits that long before it
       polls
   * - first stream word after ``rst_n`` rises
     - the word captured at the fourth rising edge of ``clk`` after ``rst_n``
       rises (two synchronizer stages and the unit's reset register) starts the
       valid outputs; earlier words are dropped
