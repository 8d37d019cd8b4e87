Rueda-DTX interface
===================

This document gives everything that is seen at the ports and through the
register ring, fully enough to verify the block from. Data formats and the
signal processing are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``clk_bb``
     - in
     - west
     - 
     - 562.5 MHz from the DFE
   * - ``rst_bb_n``
     - in
     - west
     - async
     - clk_bb domain reset, active low
   * - ``dfe_a_valid``, ``dfe_b_valid``
     - in
     - west
     - clk_bb
     - sample valid per channel
   * - ``dfe_a_data[31:0]``, ``dfe_b_data[31:0]``
     - in
     - west
     - clk_bb
     - I in [31:16], Q in [15:0], Q1.15
   * - ``clk_dsm``
     - in
     - east
     - 
     - 1.125 GHz from the transmit PHY PLL
   * - ``rst_dsm_n``
     - in
     - east
     - async
     - clk_dsm domain reset, active low
   * - ``pulse_a[3:0]``, ``pulse_b[3:0]``
     - out
     - east
     - clk_dsm
     - four pulse bits per cycle, bit 0 first
   * - ``clk_ring``
     - in
     - north
     - 
     - 100 MHz ring clock
   * - ``rst_ring_n``
     - in
     - north
     - async
     - clk_ring domain reset, active low
   * - ``ring_in[7:0]``, ``ring_in_valid``
     - in
     - north
     - clk_ring
     - register ring input
   * - ``ring_out[7:0]``, ``ring_out_valid``
     - out
     - north
     - clk_ring
     - register ring output
   * - ``scan_clk``
     - in
     - north
     - 
     - 100 MHz test clock; in capture each pulse is a request
   * - ``test_mode``
     - in
     - north
     - static
     - 1 in shift and capture; changes only while ``scan_en``, ``scan_clk`` and ``clk_ring`` are low
   * - ``scan_en``
     - in
     - north
     - scan_clk
     - 1 in shift; changes only while scan_clk is low
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - north
     - scan_clk
     - scan chains

Inputs are timed from a ``BUFx4_ASAP7_75t_R`` driver and outputs drive 4 fF.
DFE inputs arrive at most 710 ps and at least 50 ps after clk_bb at the port
registers. Pulse outputs must be valid 400 ps before the next clk_dsm edge
and held 30 ps after it. Ring and scan ports have 5 ns on their clocks.

Register ring
-------------

The ring runs on clk_ring. Bytes enter on ``ring_in`` while ``ring_in_valid``
is high and pass the node of channel A, then the node of channel B, before they
leave on ``ring_out``. Each node adds one cycle. A packet is a run of valid
bytes; packets are separated by at least one idle cycle.

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - header: [7:4] node (0 = channel A, 1 = channel B), [3] 1 = read, 0 = write, [2:0] data bytes minus one
   * - 1
     - register address of the first data byte
   * - 2 onwards
     - data bytes, one register each, the address counting up by one per byte, modulo 256

A node passes every packet that is not addressed to it unchanged. For a write
addressed to it, the node writes each data byte to its register as the byte
passes, and passes the packet on unchanged. For a read, the data bytes of the
packet are placeholders: the node replaces each with the contents of its
register as it passes, so the answer leaves on ``ring_out`` in the same packet.
Bytes beyond the count in the header pass unchanged and have no effect. A
packet that ends before its count acts on the bytes it carried, and the next
packet is parsed from its own header. Reading an undefined address returns 0
and writing one has no effect.

After its reset a node discards ``ring_in`` and drives ``ring_out_valid``
low until it has seen one idle cycle on ``ring_in_valid``, so a packet cut by
a reset is never parsed from its middle or passed on in part.

Registers
---------

Each channel's node holds the registers below. All are 8 bits. "Command" means
that writing performs an action and reading returns 0.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - CTRL
     - rw
     - 0
     - [0] ENABLE, [1] SOURCE (0 DFE, 1 playback), [2] LOOP, [3] INVERT (1 negates the pulse outputs from the next enable), [4] OVERLOAD_MUTE (release 1.5 only: 1 silences the channel at its first overload from the next enable; in release 1.6 it is not stored and reads 0)
   * - 0x01
     - PLAN_INDEX
     - rw
     - 0
     - [6:0] plan used at the next enable or switch
   * - 0x02
     - PLAN_SWITCH
     - command
     - 
     - [0] = 1 switches a running channel to PLAN_INDEX
   * - 0x03
     - STATUS_CLEAR
     - command
     - 
     - [0] = 1 clears the sticky bits of STATUS and both counters
   * - 0x04
     - PB_START_LO
     - rw
     - 0
     - playback start word [7:0]
   * - 0x05
     - PB_START_HI
     - rw
     - 0
     - [1:0] playback start word [9:8]
   * - 0x06
     - PB_END_LO
     - rw
     - 0
     - playback end word [7:0]
   * - 0x07
     - PB_END_HI
     - rw
     - 0
     - [1:0] playback end word [9:8]
   * - 0x08
     - TABLE_SEL
     - rw
     - 0
     - [1:0] 0 playback, 1 sine, 2 band plan
   * - 0x09
     - TABLE_ADDR_LO
     - rw
     - 0
     - table word address [7:0]
   * - 0x0A
     - TABLE_ADDR_HI
     - rw
     - 0
     - [1:0] table word address [9:8]
   * - 0x0B
     - TABLE_CMD
     - command
     - 
     - 1 writes STAGING to the table, 2 reads the table into READBACK; both then add one to the table address. A dropped, refused or ignored command leaves the table address as it was. Other values, and any command while TABLE_SEL is 3, do nothing and are not counted.
   * - 0x10 to 0x17
     - STAGING
     - rw
     - 0
     - 64-bit table word, byte 0x10 holds bits [7:0]. Writes while BUSY are ignored.
   * - 0x18 to 0x1F
     - READBACK
     - r
     - 0
     - 64-bit word of the last accepted table read. A read of the sine table fills [31:0]; [63:32] read 0.
   * - 0x20
     - STATUS
     - r
     - 0
     - [0] RUNNING, [1] UNDERFLOW, [2] OVERFLOW, [3] GAP, [4] OVERLOAD, [5] READBACK_VALID, [6] BUSY
   * - 0x21
     - DROPPED_WRITES
     - r
     - 0
     - dropped table writes, table commands and STAGING writes, saturating at 255
   * - 0x22
     - REFUSED_READS
     - r
     - 0
     - refused table reads, saturating at 255
   * - 0x23
     - ACTIVE_PLAN
     - r
     - 0
     - [6:0] index of the plan in force
   * - 0x28 to 0x2F
     - ACTIVE_WORD
     - r
     - 0
     - the 64-bit plan word in force, byte 0x28 holds bits [7:0]

CTRL reads back the INVERT that the next enable will use. The polarity in
force cannot be read, so software that changes INVERT while a channel runs
keeps its own record until it enables the channel again. The same holds for
OVERLOAD_MUTE and the mute in force.

On release 1.5, a channel that runs with OVERLOAD_MUTE in force and has been
muted reads STATUS.OVERLOAD = 1 and RUNNING = 1, and its pulse outputs read
0000. A STATUS_CLEAR cannot hide that state, since OVERLOAD is set again
within one status round. Software that finds OVERLOAD set on a channel with
OVERLOAD_MUTE at 1 therefore writes CTRL with ENABLE = 0, waits for BUSY to
clear, and enables the channel again once the cause is dealt with.

Bits that a row does not name read 0 and ignore writes.

Address bits above the table's size are ignored: the sine table uses
``[7:0]`` and the band-plan table ``[6:0]``.

RUNNING is 1 from the first sample written into the FIFO until the channel is
disabled or stopped by an underflow or overflow. UNDERFLOW, OVERFLOW, GAP and
OVERLOAD are sticky: GAP is set when clk_dsm reads a word whose gap flag is
set. Only STATUS_CLEAR and a reset clear them. Writing ENABLE = 0 is not a
clear, and an event that happened before the stop is recorded even when its
status reaches the ring domain after ENABLE has fallen. BUSY is 1 while a table command or a plan switch is in progress, while the
channel is starting, and while the reset hub is busy.

Latencies
---------

The figures below follow from the handshakes at the 1.2 GHz grade's clocks
(clk_dsm 833.3 ps, clk_bb 1,666.6 ps) and hold at 1.125 GHz as well, with
clk_ring at 10 ns, except where a row gives a figure for each clock. A
STATUS read returns the value at the clk_ring edge that takes its
placeholder byte. Each synchronizer is counted at two cycles of its
receiving clock. One whose input changes within the setup window of an edge
takes one more, which adds one clk_ring cycle for each clk_ring synchronizer
on the path, given in the last column.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - clk_ring cycles
     - clk_ring synchronizers
   * - The FIFO's overflow in clk_bb
     - STATUS.OVERFLOW set
     - 2 to 3 (the third clk_ring edge after it)
     - 1
   * - An underflow, gap or overload in clk_dsm
     - its STATUS bit set
     - 2 to 3 with no status round in flight, at most 10 otherwise
     - 1, or 3
   * - One status round, from a report to the next one that clk_dsm can send
     -
     - 5 to 7
     - 2
   * - The clk_ring edge that takes ENABLE = 0
     - pulse outputs at 0000
     - under 1: from the fourth or fifth clk_dsm edge after it
     - 0
   * - The clk_ring edge that takes an accepted ENABLE = 1
     - step 0 at the pulse outputs
     - 2, then 87 to 90 clk_dsm cycles: 92.5 to 95.0 ns at 1.2 GHz, 97.3 to
       100.0 ns at 1.125 GHz
     - 0
   * - TABLE_CMD to the band-plan table
     - BUSY clear
     - 1 for a write, 2 for a read
     - 0
   * - TABLE_CMD to the playback or sine table
     - BUSY clear
     - 7 for a write, 7 or 8 for a read
     - 2
   * - PLAN_SWITCH
     - BUSY clear
     - 9
     - 2
   * - An accepted ENABLE = 1
     - BUSY clear
     - 9 or 10
     - 2
   * - ``rst_ring_n`` rising
     - BUSY clear
     - 6, or 7 after a reset of only two cycles (the node serves packets from the fourth edge)
     - 2
   * - ``rst_bb_n`` or ``rst_dsm_n`` falling
     - BUSY set
     - 3 or 4
     - 1
   * - ``rst_bb_n`` or ``rst_dsm_n`` rising, after a reset longer than the hub's handshake
     - BUSY clear
     - 6 or 7; a shorter reset clears BUSY 9 or 10 cycles after it fell
     - 2

The figures for table commands, switches and starts count from the clk_ring
edge that takes the command's byte. A start's request leaves the ring
domain two clk_ring cycles after that edge, and its first clk_bb edge comes
0 to 1 clk_bb cycle later. From that edge, run rises after 11 clk_bb cycles
(synchronizer, plan, load handshake and settle count), the mixer and the
alignment write the first FIFO word 9 cycles later and the sixteenth 15
cycles after that. clk_dsm sees the sixteenth word through its pointer
synchronizer 1 clk_dsm cycle, plus 0 to 1 for the phase of clk_dsm against
clk_bb, after the write, reads it out 2 cycles later, and step 0 leaves the
interpolator, both modulators and the output register 14 cycles after that.
That makes 87 clk_dsm cycles after the request, plus 0 to 2 for the first
clk_bb edge and 0 to 1 for the phase. A start's BUSY outlasts the bytes that can
follow the enabling write, so a PLAN_SWITCH in the same or the next packet
is ignored.

Outcomes when requests meet
---------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Table write to an enabled channel
     - Dropped, DROPPED_WRITES counts one, the table is unchanged.
   * - Table read of the playback or sine table of an enabled channel
     - Refused, READBACK_VALID = 0, REFUSED_READS counts one, READBACK keeps its old word.
   * - Table read of the band-plan table while the channel runs
     - Served. The ring domain orders it with plan reads, so neither disturbs the other.
   * - Table command or PLAN_SWITCH while BUSY
     - Ignored. A table command is counted in DROPPED_WRITES; a switch is not counted.
   * - STAGING write while BUSY
     - Ignored, and DROPPED_WRITES counts one for every byte. STAGING keeps its word, because a table command in flight takes its data from STAGING directly.
   * - PLAN_SWITCH while the channel is disabled
     - Ignored. The next enable uses PLAN_INDEX.
   * - PLAN_SWITCH to a channel stopped by an underflow or overflow
     - Served as on a running channel, and BUSY clears. Table commands are treated as for any enabled channel.
   * - TABLE_SEL or TABLE_ADDR written while a table command runs
     - The command keeps the table and address it was given. TABLE_ADDR then holds the written value.
   * - Plan switch against traffic
     - FCW, PHASE and GAIN change from one sample to the next, and the notch from the matching modulator step; no sample is lost or repeated.
   * - ENABLE written while BUSY (reset hub busy or a start in progress)
     - Ignored; CTRL keeps its old value.
   * - CTRL written while BUSY with a new INVERT
     - Ignored as a whole; INVERT and the polarity in force keep their values.
   * - CTRL written with ENABLE = 1 and a new INVERT to a disabled channel
     - The channel starts with the new polarity.
   * - INVERT changed while the channel is enabled (running, or stopped by an underflow or overflow)
     - Stored, and CTRL reads the new value at once. The pulse outputs keep the polarity in force until the channel is disabled and enabled again.
   * - CTRL written while BUSY with a new OVERLOAD_MUTE
     - Ignored as a whole; OVERLOAD_MUTE and the mute in force keep their values.
   * - OVERLOAD_MUTE changed while the channel is enabled
     - Stored, and CTRL reads the new value at once. The channel keeps the mute in force until it is disabled and enabled again.
   * - Overload clear of any stage while the channel runs with OVERLOAD_MUTE in force
     - The channel is muted: the pulse outputs read 0000 from the second clk_dsm edge after the stage's restart edge until the channel is disabled or any domain is reset. Later overload clears change nothing.
   * - STATUS_CLEAR while a channel is muted
     - OVERLOAD is cleared and set again within one status round, because the mute joins the overload event of every round. The other sticky bits clear as usual.
   * - Plan switch or table command while a channel is muted
     - Served as on a running channel; the channel stays muted.
   * - Overload clear with OVERLOAD_MUTE at 0
     - As release 1.2: the stage restarts, OVERLOAD is set and the outputs go on.
   * - STATUS_CLEAR in the same cycle as a new error or a counted drop
     - The new error wins: the sticky bit stays set, or the counter reads 1.
   * - Register write and read of one address in one packet
     - Not possible; a packet either writes or reads.
   * - Two nodes addressed by one packet
     - Not possible; a packet has one node number.
   * - A request soon after ``rst_ring_n`` rises
     - The node's reset ends at the second or third rising clk_ring edge after ``rst_ring_n`` rises, through its two-flop synchronizer, and the node then needs one idle cycle of its own. A packet that follows at least four idle clk_ring cycles after the release is served; one that starts earlier may be discarded. ENABLE is ignored until BUSY clears.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_ring_n``
     - All registers return to their reset values (INVERT and OVERLOAD_MUTE to 0), both channels are disabled, every crossing is cleared in all three domains, the tables keep their contents.
   * - ``rst_bb_n``
     - Both channels are disabled (CTRL.ENABLE reads 0), every crossing is cleared in all three domains, STATUS.BUSY is 1 until the hub releases. Other ring registers keep their values, INVERT and OVERLOAD_MUTE among them, and the next enable uses them. A muted channel is unmuted.
   * - ``rst_dsm_n``
     - As ``rst_bb_n``. The pulse outputs read 0000 from the third clk_dsm edge after ``rst_dsm_n`` falls, because the reset passes a two-flop synchronizer and the outputs are registered.

Tables keep their contents through every reset. A reset sets neither
UNDERFLOW nor OVERFLOW. The model's state after any reset is that of a
disabled channel.

In capture mode each reset is taken at the capture pulses of its domain, so
``rst_dsm_n`` held low from before a request clears the pulse outputs at the
first clk_dsm pulse of the request after it. A scan test ends with all three
resets together and a new load of the tables, because shifting may change
any flop and any table word. The block then reads as after power-on.
