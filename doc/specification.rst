Ruhr-SVC specification
======================

Ruhr-SVC composes up to four output views from four surround cameras into frame buffers in memory, one 32x8 output block at a time. For every block we interpolate a sparse mesh per camera to get source coordinates, fetch the source footprint of the block over a 256-bit AXI4 read port, filter it bilinearly in one camera engine per camera, blend the two cameras across a seam and write the block back over a 128-bit AXI4 write port. Configuration is over APB4, and test is through an IEEE 1149.1 TAP with full scan and memory BIST.

The block is built flat in IHP SG13G2 as one level, ``svc``, with top module ``svc_top``. The core clock runs at 128 MHz. ``PIXELS_PER_CYCLE`` (P) is the number of output pixels that each engine filters per cycle. The ports and registers are given in the interface specification, Ruhr-SVC interface.

Function
--------

This section defines the output exactly. The reference model of the testbench follows it, and every rounding is given here.

Formats
~~~~~~~

Source and output images are packed YUV 4:2:2 with two bytes per pixel. A pixel pair occupies four bytes in the order Y0, U, Y1, V at increasing addresses, and the pair of pixel ``c`` is ``c / 2``. The U and V of a pixel are those of its own pair. A 64-bit word holds four pixels (two pairs), a 256-bit beat sixteen pixels. Byte lane ``k`` of a data bus carries address ``base + k``.

Mesh nodes are 32-bit words ``{y, x}``, each an unsigned 12.4 fixed-point source coordinate (x in bits [15:0]). Each view has one mesh per camera with one node every 16 output pixels across and every 8 rows down, so a view of ``Wb`` blocks by ``Hb`` block rows has ``2 Wb + 1`` nodes a row and ``Hb + 1`` node rows. Node ``(j, i)`` of camera ``c`` lies at ``MESH_BASE[c] + j * MESH_PITCH + 4 i``.

Each view has a block map with one byte per block at ``MAP_BASE + by * MAP_PITCH + bx``:

===== ===================================
bits  meaning
===== ===================================
1:0   first camera
2     first camera valid
4:3   second camera
5     second camera valid
7:6   seam, which selects SEAM_COEF and SEAM_OFFSET of the view
===== ===================================

A block whose first camera is not valid is filled with the background colour, whatever the second field says. A block with a valid first camera and no valid second camera is taken from the first camera alone.

Source coordinates
~~~~~~~~~~~~~~~~~~

Output pixel ``(x, y)`` of a view lies in block ``bx = x / 32``, ``by = y / 8`` at offset ``u = x mod 32``, ``v = y mod 8``. It uses the nodes ``i = 2 bx + u / 16`` and ``j = by`` with fractions ``fu = u mod 16`` and ``fv = v``. For each camera the interpolated coordinate is, separately for x and y,

.. code-block:: none

   sum = N(j,i) (16-fu)(8-fv) + N(j,i+1) fu (8-fv) + N(j+1,i) (16-fu) fv + N(j+1,i+1) fu fv
   s   = (sum + 64) >> 7

which is again 12.4. The source position is then clamped so that all four taps lie in the camera image of ``W`` by ``H`` pixels: ``sx = min(s_x, 16 (W - 1) - 1)`` and ``sy = min(s_y, 16 (H - 1) - 1)``. The integer tap position is ``ix = sx >> 4``, ``iy = sy >> 4``, and the fractions are ``fx = sx mod 16``, ``fy = sy mod 16``.

Because each term is bilinear in ``(fu, fv)`` and rounding and clamping are monotonic, the extremes of ``sx`` and ``sy`` over any rectangle of pixels inside one mesh cell lie at its corners. The footprint logic uses only those corners.

Bilinear filter
~~~~~~~~~~~~~~~

The four taps of a pixel are the source pixels ``(ix, iy)``, ``(ix+1, iy)``, ``(ix, iy+1)`` and ``(ix+1, iy+1)``, named ``T00``, ``T01``, ``T10`` and ``T11``. For each of Y, U and V, where the U and V of a tap come from the tap's own pair,

.. code-block:: none

   value = (T00 (16-fx)(16-fy) + T01 fx (16-fy) + T10 (16-fx) fy + T11 fx fy + 128) >> 8

Taking chroma from each tap's own pair keeps every tap of a group inside the two words that are read for it.

Seam blend
~~~~~~~~~~

For a block with two valid cameras A (first) and B (second) and seam ``s``, the weight of B at view pixel ``(x, y)`` is

.. code-block:: none

   w = clamp((AX x + AY y + OFFSET) >>> 8, 0, 256)

computed exactly in signed arithmetic, with ``AX``, ``AY`` (signed 16 bit) and ``OFFSET`` (signed 32 bit) from the view's seam registers. Each of Y, U and V is then ``(A (256 - w) + B w + 128) >> 8``. A block with one valid camera takes A unchanged.

The second engine's pixels enter the blend only for a group with two valid cameras, and are taken as 0 otherwise. In a block with one camera the second engine still runs and may read window words that no fill has written since reset, so from release 1.1 these never reach the sum. The first block after a reset therefore writes A, or the background, exactly, whatever the window memories held at power-up. Release 1.0 multiplied such pixels by a weight of 0, which gives the same pixels in silicon but unknown write data in four-state simulation of the first blocks (section ECO 1 of the run records).

Output pixels
~~~~~~~~~~~~~

Output pixel pair ``k`` holds ``Y(2k)``, ``U``, ``Y(2k+1)``, ``V`` with ``U = (U(2k) + U(2k+1) + 1) >> 1`` and V alike, where ``U(x)`` is the pixel's blended U, the background U for a background pixel. Row ``y`` of view ``v`` starts at ``OUT_BASE + y * OUT_PITCH``.

Splits, footprints and errors
-----------------------------

Footprint
~~~~~~~~~

The footprint of a camera over a set of output pixels covers source columns ``min ix`` to ``max ix + 1`` and rows ``min iy`` to ``max iy + 1``. Its window origin is ``x0 = (min ix) & ~15`` (a 16-pixel beat boundary) and ``y0 = min iy``. It fits the 64x16 window when ``max iy + 1 - y0 < 16`` and ``max ix + 1 - x0 < 64``. It takes ``max iy + 2 - y0`` rows of ``((max ix + 1 - x0) >> 4) + 1`` beats each.

Parts
~~~~~

A block is processed as one part (the whole 32x8 block), as two halves (rows 0 to 3 and rows 4 to 7) or as four quarters (columns 0 to 15 and 16 to 31 of each half, in the order top left, top right, bottom left, bottom right). The coordinate generator takes the fewest parts at which the footprints of the block's valid cameras fit in every part. If even a quarter does not fit for one of its cameras, that quarter is filled with the background colour and the sticky footprint error is set. The other quarters are processed normally.

Within a part, pixels are taken row by row from the top, and along a row in groups of P adjacent pixels from the left. A part takes one filter cycle per group and one changeover cycle, so a whole block takes 64 + 1 = 65 cycles at P = 4, a split block 2 x 33 or 4 x 17.

Groups and taps
~~~~~~~~~~~~~~~

Relative to its window a pixel's taps sit at ``cx = ix - x0`` and ``cy = iy - y0``. For each group the engine reads four window rows from ``r0 = min cy`` and two window words from ``w0 = min (cx >> 2)``, which is 4 rows by 8 pixels. The calibration of the cameras guarantees that the taps of every group lie within 4 rows by 5 columns, and then each pixel of the group has all its taps in that area. A pixel whose taps fall outside it is given the background colour as output pixel, and the sticky tap error is set. This can only happen with a mesh that breaks the calibration guarantee.

Frame order and ends
~~~~~~~~~~~~~~~~~~~~

Views are processed in order 0 to ``VIEWS``, block rows top to bottom and blocks left to right, and the rows of a block are written top to bottom. Writes go out in that order with one AXI ID, so when two views or blocks write the same address the later block in this order wins. A frame ends when the last write response has arrived. A read response other than OKAY sets the sticky read error and the data are used as they came. A write response other than OKAY sets the sticky write error. Neither stops the frame.

Units and pipeline
------------------

============== =================== ==============================================================
unit           module              job
============== =================== ==============================================================
mesh fetcher   ``mesh_fetch``      view and block order; node rows and block-map rows over AXI;
                                   hands each block's map byte and nodes to the coordinate generator
coordinate     ``coord_gen``       footprints two blocks ahead from the cell corners, split choice,
generator                          pixel coordinates of P pixels per camera per cycle at filter time
fetch          ``fetch_sched``     one burst per source row split at 4 KB, slot allocation, lead
scheduler                          time, steering of R beats to the engines, read errors
AXI read       ``axi_rd``          256-bit AXI4 read manager, ARID 0 for pixels and 1 for mesh
                                   and block map, skid registers at the pins
camera engine  ``cam_engine`` x 2  window store, fill buffer, per-macro write queues, read control,
                                   read registers, tap select, P bilinear filters
seam blender   ``seam_blend``      seam weight, blend, background, output row assembly
AXI write      ``axi_wr``          128-bit AXI4 write manager, one 4-beat burst per output row
register file  ``apb_regs``        APB4 subordinate, configuration, status and interrupt
core control   ``core_ctrl``       shadow copy, start, abort, busy and done on the core side
TAP            ``jtag_tap``        IEEE 1149.1 controller, IR, BYPASS, IDCODE, scan mode, MBIST
MBIST          ``mbist_ctrl``      March C- on all 20 macros, compare slice in each wrapper
============== =================== ==============================================================

Unit interfaces
~~~~~~~~~~~~~~~

All units but ``apb_regs`` and ``jtag_tap`` run on ``clk``. The interfaces below are valid/ready streams unless stated. ``frame_cfg`` (type ``frame_cfg_t``) is the shadow copy, stable from ``frame_start`` to the end of the frame. Every core unit takes ``frame_start`` (one-cycle pulse, resets its frame state) and ``frame_abort`` (a level; the unit stops starting new work, and the AXI managers finish the transactions that are under way).

Block records, ``mesh_fetch`` to ``coord_gen``: ``blk_valid``, ``blk_ready``, ``blk_view[1:0]``, ``blk_x[6:0]``, ``blk_y[7:0]``, ``blk_map[7:0]``, ``blk_nodes_a[5:0][31:0]`` and ``blk_nodes_b[5:0][31:0]`` (nodes of the first and second camera, index ``row * 3 + col`` over node rows ``by``, ``by + 1`` and columns ``2 bx`` to ``2 bx + 2``), ``blk_last`` (last block of the frame). One record per block in frame order.

Part footprints, ``coord_gen`` to ``fetch_sched``: ``fp_valid``, ``fp_ready``, and for each engine ``e``: ``fp_used[e]``, ``fp_camera[e][1:0]``, ``fp_x0[e][11:0]``, ``fp_y0[e][11:0]``, ``fp_rows[e][4:0]`` (1 to 16), ``fp_beats[e][2:0]`` (1 to 4). One record per part, in order. Engine 0 takes the first camera and engine 1 the second. A part that is background, or a camera that is not used, has ``fp_used`` low and needs no beats.

Window fill, ``fetch_sched`` to each ``cam_engine``: ``fill_valid``, ``fill_ready``, ``fill_slot``, ``fill_row[3:0]`` (window row), ``fill_col[1:0]`` (beat within the window row), ``fill_data[255:0]``, ``fill_last`` (last beat of the slot's footprint). Parts take slots 0, 1, 0, 1 in order in both engines, also a part that has no beats for an engine. A slot of an engine is free, filling, ready (its ``fill_last`` beat is in the macros) or being read. Beats for a slot that is not free wait in the fill buffer, and ``fill_ready`` falls only when the fill buffer is full. The slot becomes free again when the read of the last group of its part has been issued. An engine that is not used in a part (``grp_used`` low) never fills that slot and does not wait for it.

Pixel groups, ``coord_gen`` to both engines: ``grp_valid``, ``grp_ready`` (both engines ready), ``grp_slot``, ``grp_first``, ``grp_last`` (first and last group of a part), and for each engine ``grp_used[e]`` and ``grp_pixels[e][P-1:0]`` with fields ``cx[5:0]``, ``cy[3:0]``, ``fx[3:0]``, ``fy[3:0]``. An engine is ready for a group when it is not used in the group or the group's slot is ready. ``grp_tag`` is side information for the blender (view, output position, seam, background and second-camera flags, last group of the frame) that engine 0 returns with its filtered pixels after its fixed latency.

Filtered pixels, each engine to ``seam_blend``: ``pix_valid``, ``pix_y[P-1:0][7:0]``, ``pix_u``, ``pix_v``, ``pix_tap_error[P-1:0]``, ``pix_tag``. There is no back-pressure: ``seam_blend`` gives ``blend_space`` to ``coord_gen``, which issues a group only while the blender has room for every group in flight.

Output rows, ``seam_blend`` to ``axi_wr``: ``row_valid``, ``row_ready``, ``row_addr[31:0]``, ``row_data[511:0]`` (32 pixels, byte lane order), ``row_frame_last``.

Frame control, ``core_ctrl`` to the datapath: ``frame_cfg``, ``frame_start`` and ``frame_abort``. Back to ``core_ctrl``: ``frame_written`` (a pulse from ``axi_wr`` when the response of the last row of the frame has arrived), ``rd_idle`` from ``axi_rd`` and ``wr_idle`` from ``axi_wr`` (nothing outstanding or waiting), and the error pulses ``read_error`` (``axi_rd``), ``write_error`` (``axi_wr``), ``footprint_error`` (``coord_gen``) and ``tap_error`` (``seam_blend``). A normal frame ends with ``frame_written``. An aborted frame ends when both managers are idle after ``frame_abort``; in that time ``axi_rd`` keeps RREADY high and drops the data of reads that are still outstanding, and ``axi_wr`` completes the bursts whose address it has sent.

Memory wrappers
~~~~~~~~~~~~~~~

``sram_window`` (64x64) and ``sram_mesh`` (512x32) have the ports ``clk``, ``rst_n``, ``mem_enable``, ``mem_write``, ``mem_addr``, ``mem_wdata``, ``mem_rdata`` (the read register at the macro pins: a read requested in cycle t is in it from the edge that ends cycle t + 1), ``mbist_cmd`` (type ``mbist_cmd_t``) and ``mbist_fail``. A write requested in cycle t is done at the edge that ends cycle t. A wrapper holds the macro, its read register and the MBIST compare slice. ``cam_engine`` takes one ``mbist_cmd`` and returns ``mbist_fail[7:0]`` (macro ``2 row_bank + word_bank``). ``mesh_fetch`` takes ``mbist_cmd_pair[1:0]`` (cameras 0 and 1, cameras 2 and 3) and returns ``mbist_fail[3:0]``.

Clocks, resets and modes
------------------------

================ ========== ===================== ====================
clock            port       functional and MBIST  shift and capture
================ ========== ===================== ====================
core             ``clk``    128 MHz (7.8125 ns)   25 MHz (40 ns)
APB              ``pclk``   50 MHz (20 ns)        25 MHz
TAP              ``tck``    25 MHz (40 ns)        25 MHz
================ ========== ===================== ====================

The three clocks are mutually asynchronous in ``func`` and ``mbist``. In ``shift`` and ``capture`` the tester drives all three from one 25 MHz waveform.

======== ========================================= ======================================
mode     held by case analysis                     what runs
======== ========================================= ======================================
func     test mode 0, scan_en 0, BIST enable 0     everything at functional rates
shift    test mode 1, scan_en 1                    16 chains at 25 MHz
capture  test mode 1, scan_en 0                    stuck-at capture at 25 MHz
mbist    test mode 0, scan_en 0                    March C- at 128 MHz, TAP at 25 MHz
======== ========================================= ======================================

Resets
~~~~~~

``rst_n`` resets the core and both AXI ports, ``presetn`` the APB side and ``trst_n`` the TAP. Each asserts asynchronously and is released through a two-flop synchroniser on its own clock. In test mode the synchronisers are bypassed so that the tester controls the resets directly. No port accepts or starts a transfer while the logic behind it is in reset: the AXI managers hold ARVALID, AWVALID, WVALID, RREADY and BREADY low, APB holds PREADY low, and the TAP holds ``tdo_en`` low.

============ ============================ =================================================
reset        minimum length               reason
============ ============================ =================================================
``rst_n``    4 ``pclk`` cycles (80 ns)    the APB side must see busy low through its
                                          two-flop synchroniser with one cycle to spare
``presetn``  2 ``pclk`` cycles (40 ns)    the APB logic clears asynchronously; the release
                                          needs two edges of its own synchroniser
``trst_n``   2 ``tck`` cycles (80 ns)     the MBIST request must be seen low by the core
                                          (it clears asynchronously and stays low)
============ ============================ =================================================

After ``presetn`` is released, PREADY stays low for 4 ``pclk`` cycles, until the busy and done synchronisers hold valid values. The first transfer after that is answered normally.

Start, busy and done
~~~~~~~~~~~~~~~~~~~~

The APB side keeps a frame state: idle, pending (START accepted, not yet taken by the core) or running. Each accepted START toggles the frame tag.

- START is accepted only in the idle state with busy low and a valid configuration. Otherwise it ends with PSLVERR and changes nothing.
- A configuration write while a start is pending or busy is high ends with PSLVERR and changes nothing.
- The start request crosses as a level with the tag beside it. The core copies the configuration, waits 4 core cycles and checks that the synchronised request is still high. If it is, the copy is kept, busy rises and the frame begins; otherwise the copy is discarded and the core stays idle. No AXI request is made before this check.
- The APB side moves from pending to running when it sees busy with the abort flag low, and then lowers the request. The core holds the abort flag high while it runs MBIST, because a run that it grants while a start is still crossing raises busy as well. That start stays pending, and after the run the core keeps busy low for at least 80 ns before it raises busy for the start, so that the APB side sees busy fall in between.
- At the end of a frame the core raises the done request with the tag, the abort flag and the sticky errors, and keeps busy high until the acknowledge returns. The APB side takes a done only in the running state and with a matching tag. Any other done is acknowledged and discarded.
- ABORT in the running state asks the core, by a four-phase handshake, to end the frame. The core stops starting new work, lets the AXI transfers under way finish and then reports done with the abort flag set. The frame leaves a prefix of its rows written, in frame order, which may end inside a block.
- If busy falls while the APB side is running and no done has been taken, the core was reset: the APB side reports an aborted frame and returns to idle.

A core reset alone ends any frame at once, clears the shadow copy and the core side of every handshake, and leaves the APB registers as they are. The tag, abort flag and errors of a done and the MBIST results are not reset, because the other side can still take them for two of its cycles after the reset has cleared the request. An APB reset alone clears the registers and the APB side of every handshake; a frame that is running goes on with its shadow copy, its done is discarded, and START is refused until busy has fallen. A TAP reset alone drops test mode and any MBIST request, and the MBIST controller returns the macros to functional access.

Crossings
~~~~~~~~~

================================ ============================================= ====================
signal                           from, to                                      scheme
================================ ============================================= ====================
start request and tag            APB to core                                   synchroniser
configuration                    APB to core                                   qualified by the
                                                                               synchronised start
abort request and acknowledge    APB to core, core to APB                      four-phase handshake
busy                             core to APB                                   synchroniser (level)
done request, tag, abort, errors core to APB, acknowledge back                 four-phase handshake
                                                                               with qualified data
MBIST run request                TAP to core                                   synchroniser
MBIST done and results           core to TAP                                   done synchronised,
                                                                               results qualified
test mode                        TAP to everything                             static during test
================================ ============================================= ====================

Test
----

Every flop is a scan flop, except the TAP's state, instruction and test-mode registers. These hold the test mode while the chains shift and are covered by the TAP tests. There are 16 chains whose lengths differ by at most one flop, ordered by placement, with a lockup latch (``sg13g2_dllrq_1``) wherever a chain changes clock domain. Clock gates are ``sg13g2_slgcp_1`` behind the wrapper ``clock_gate``, with the test enable on ``scan_en``.

TAP instructions
~~~~~~~~~~~~~~~~

The IR is 4 bits long and captures ``0001``. Codes are shifted in least significant bit first.

============ ==== ============= ====== ================================================================
instruction  code data register length action
============ ==== ============= ====== ================================================================
IDCODE       0001 IDCODE        32     current after Test-Logic-Reset; captures the IDCODE value
SCAN_MODE    0010 BYPASS        1      ``test_mode`` is 1 while this is the current instruction
MBIST_RUN    0011 BYPASS        1      ``mbist_request`` is 1 while this is the current instruction
MBIST_STATUS 0100 MBIST status  21     captures {``fail[19:0]``, ``done``}, ``done`` in bit 0
BYPASS       1111 BYPASS        1      also every code not listed
============ ==== ============= ====== ================================================================

MBIST status holds the 20 per-macro fail bits and a done bit that is set with them (section MBIST). Test-Logic-Reset reached through TMS makes IDCODE current, which stops a run like any other instruction, and leaves the results as they are. Only ``trst_n`` resets them.

The IDCODE value is the top-level parameter ``IDCODE``, which the SoC sets to its own value. The default is as follows.

============ ===== ==========
IDCODE field bits  value
============ ===== ==========
version      31:28 0x1
part number  27:12 0x0536
manufacturer 11:1  0x000
fixed        0     1
whole        31:0  0x10536001
============ ===== ==========

``scripts/tap_table.py`` writes both tables from the RTL for the hand-off, and ``make check-tap-table`` fails when this section differs from them.

TDO changes on the rising edge of ``tck`` and ``tdo_en`` is high in Shift-IR and Shift-DR. The integration notes explain why this block does not use the falling edge.

MBIST
~~~~~

The run request is accepted only while the core is idle (no frame started or running). A START that the APB side accepts as the run is granted stays pending until the run has ended. March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0) runs on all 20 macros at once, the 512-word macros setting the length. Each macro's compare slice sets its fail bit on any mismatch. The TAP's copy of the results resets to fail. The results are copied into the TCK domain when the synchronised done rises after the TAP has seen it low with the run request raised, because the core keeps the done of a run from before a TAP reset. The status bit done is set with that copy and cleared when the synchronised done falls. The wrapper holds A_MEN and A_BIST_MEN low for a cycle on each side of every change of A_BIST_EN. Dropping the request (another instruction or a TAP reset) returns the macros to functional access, and a new request starts a new run.

Scan chains
~~~~~~~~~~~

The chains are stitched after the first global placement, in placement order. Each of the 16 chains starts at its ``scan_in`` pin and ends at its ``scan_out`` pin on the west edge, and the chains are balanced so that their lengths differ by at most one flop. The chain length, and with it the shift cycles per pattern, is the number of scan flops divided by 16 and is known only after synthesis.

- In ``shift`` the three clocks come from one tester waveform but reach their flops through separate trees. Where a chain passes from one clock domain to another, a lockup latch (``sg13g2_dllrq_1``, transparent while the clock of the flop before it is low) holds the bit for half a cycle, so the capturing flop never sees the new value early.
- No chain ends on the first stage of a synchroniser.
- ``scan_en`` reaches every scan flop and clock gate through a buffer tree, because it fans out to all of them over the whole strip. It has the scan budget of 20 ns of the 40 ns cycle (section Sizes and margins).
- Stitching nets may take at most 3% of the routed wirelength. Ordering by placement keeps each stitch to a neighbouring flop, and the check after routing measures the share.

The scan chain description handed over with the block gives, for each chain, its pins, the flops in shift order with their clock domain, and the lockup latches. It is written from the layout database.

MBIST bus
~~~~~~~~~

The MBIST controller sits in the centre of the strip. Its command (``mbist_cmd_t``) leaves it through one register stage (``mbist_stage``) for each engine and one for each mesh pair, which split the long legs from the centre to the engines and to the ends of the strip. Each wrapper's compare slice sits at the macro's read register. The command carries a compare enable and the expected bit, timed to the cycle in which the read data are in the read register, so the comparison needs no path back to the controller within a cycle. The fail bits are sticky and go back through the same stages, and the controller waits for them before it raises done.

In ``mbist`` the BIST enable is not held by case analysis, so its changes at the start and end of a run are timed at 7.8125 ns like every other bus signal.

Pipeline and cycle counts
-------------------------

Blocks pass through the units in frame order, and the units ahead of the engines work ahead of them. The mesh fetcher loads the next node row of each camera while a block row is processed, the coordinate generator computes footprints two blocks ahead of the block being filtered, and the fetch scheduler issues a part's reads a lead time before the part's slot is free. The two engines then take one group of P pixels each per cycle, and the blender takes their output without back-pressure.

Stages
~~~~~~

================================ ================= ============================
stage                            unit              cycles
================================ ================= ============================
AR register at the pins          ``axi_rd``        1
R register at the pins           ``axi_rd``        1
fill stage                       ``fetch_sched``   1, between the R register
                                                   and each engine
fill buffer                      ``cam_engine``    1, up to two beats leave
                                                   in a cycle
write queue and macro write      ``cam_engine``    1, more while the macro is
                                                   read
group stage                      ``cam_engine``    1
read address                     ``cam_engine``    1
macro read                       ``cam_engine``    1
read register at the macro pins  ``cam_engine``    1
tap select into tap registers    ``cam_engine``    1
bilinear filter                  ``cam_engine``    3
AW and W registers at the pins   ``axi_wr``        1
synchroniser                     receiving domain  2
MBIST bus stage                  ``mbist_stage``   1, one per engine and one
                                                   per mesh pair
================================ ================= ============================

The stage split inside the mesh fetcher, the coordinate generator and the blender is set in the RTL. The first two run ahead of the engines, so their latency delays the start of a frame and of each later view, whose first blocks wait for that view's node rows. At P = 4, with the planned read latency of 32 cycles and LEAD 40, the first block of each later view took up to 135 cycles and the next one 68 or 69, against 65 for the others, in four views of 40 to 84 by 2 blocks. Three view starts a frame cost about 220 cycles, which fits in the 27,000 cycles that a frame of four 1920x1080 views at 60 frames/s leaves spare at 65 cycles a block. The blender's latency sets how many groups are in flight between the coordinate generator and the blender, and its buffer must hold all of them (``blend_space``) or the coordinate generator waits.

Fill-to-pixel path
~~~~~~~~~~~~~~~~~~

The window holds two parts, so an engine that has finished its current part may have to wait for the next one to be filled. The time from the R beat that completes a part's footprint to the part's first filtered pixel is limited to 14 core cycles, and our path takes 13.

===== ===================================================================
cycle stage
===== ===================================================================
0     the completing beat is on the R channel with RVALID and RREADY high
1     R register
2     fill stage, the beat is at the engine's fill input
3     fill buffer
4     write queue and macro write
5     the slot is ready and the part's first group is taken
6     group stage
7     read address at the macro pins
8     macro read
9     read register
10    tap register
11    filter stage 1
12    filter stage 2
13    filter stage 3, ``pix_valid`` of the part's first group is high
===== ===================================================================

The count is taken at the engine's output, from the cycle in which the completing beat is accepted at the pins to the cycle in which ``pix_valid`` of the part's first group is high. The bound applies when the engine is waiting for the part, that is when the last group of its previous part was read before the completing beat arrived. A part completed earlier is simply ahead of the engine.

Every beat ahead of the completing beat in the fill buffer belongs to the same part, because the part before has been read in full. Up to a buffer's worth of them may still wait when the engine starts to wait, because they arrived while the slot was still read (section Read lead time) or while the filter reads of the part before kept the macros busy. The read port then brings one new beat a cycle.

A beat writes four of the eight macros, and the last beat of a window row shares two macros with the first beat of the next row. Each macro's write queue therefore takes one word a cycle, from the head of the fill buffer or, where the head has no word left for that macro, from the beat behind the head when both belong to the same part. A beat leaves the buffer once all its words are queued, and up to two beats leave in a cycle. The backlog thus drains at the write rate of the macros, and the words of the completing beat wait only for earlier words to the same macros.

The one cycle left against the limit covers that wait. At P = 2 we measured the waited parts of frames of one view of four blocks whose cameras are magnified 1.6 to 2.2 across and 0.9 to 1.9 down and turned by 7 to 25 degrees, so that most blocks split into quarters, with a read latency of 4 cycles and ``LEAD`` 40. Of about 120,000 waited parts the first pixel came at most 14 cycles after the completing beat, and 14 in 50 of them. The waited parts of the ``workload``, ``rotated``, ``geometry`` and ``random`` runs took at most 13 cycles. This rests on measurement and not on a proof.

At ``PIXELS_PER_CYCLE`` = 4 the bound is not met. The filter reads of the part before then take most macro cycles, up to 7 beats are still in the fill buffer when the engine starts to wait, and the first pixel came up to 17 cycles after the completing beat. This was measured with ``PIXELS_PER_CYCLE`` and the testbench's ``PIXELS`` both set to 4, over about 3,000 waited parts of views of four blocks magnified 0.9 to 1.25 across (15 cycles in ``+test=geometry +seed=8``), with the same worst figure before and after the word-by-word drain of the fill buffer.

An RTL assertion in each engine checks every part that the engine waits for. It counts from the cycle in which the completing beat reaches the engine's fill input (cycle 2) and allows 12 cycles. While the engine's own slot is ready and the part's first group is held by the other engine or the coordinate generator, the count starts again. Only the engine's take of that group ends these restarts, and the first group of a part in which the engine is not used, such as a background block, does not. Each engine thus answers for its own fill from its own completing beat, which is never later than the block's, and time for which the coordinate generator holds the group is left to the monitor at the pins.

Read lead time
~~~~~~~~~~~~~~

A slot becomes free when the read of the last group of its part has been issued, and the part after next must be in it by the time its own reads start, 65 cycles later at most. The fetch scheduler therefore starts a part's reads ``LEAD`` core cycles (FRAME[15:8], reset value 40) before the part's slot is due to become free. The scheduler can tell when that is from the groups left in the part being read.

We count the fabric's read latency from the cycle in which AR is accepted at the pins to the cycle in which the first R beat of that burst is on the pins. A beat needs 4 more cycles to be ready for its macro (AR register, R register, fill stage, fill buffer), so the first beat of a part waits at the fill buffer when the slot frees if ``LEAD`` is at least the fabric latency plus 4. The reset value hides a fabric latency of up to 36 cycles, which covers the 32 cycles that we plan for with 4 to spare. A larger LEAD hides a longer latency only up to a limit, because a part's reads cannot start before the coordinate generator has its footprint, about two blocks ahead. With LEAD at the latency plus 4, the blocks inside a view kept their 65 cycles at P = 4 up to a latency of about 80 cycles, and at 100 most of them took 66 to 72. At P = 2 they kept their 129 cycles up to a latency of about 150, and at 200 a few took up to 306. The first block of each later view waits longer as the latency grows: about 1,150 cycles at P = 4 with a latency of 80, and 910 at P = 2 with 150.

Beats that arrive before their slot is free wait in the fill buffer. The fill buffer also absorbs the jitter of the fabric latency. When it is full, RREADY falls and the fabric holds the rest. A lead time much longer than the fabric needs therefore fills the buffer early and holds back the beats behind it on the shared R channel (the other engine's and the node rows), so ``LEAD`` should not exceed the fabric's worst latency by more than a few cycles.

Throughput
~~~~~~~~~~

At P = 4 a whole block is 64 groups in each engine, one a cycle, and one changeover cycle, which is 65 cycles.

============================================== ==========================================
item                                           figure
============================================== ==========================================
blocks of a 1920x1080 view                     60 x 135 = 8,100
blocks of a frame of four views                32,400
blocks per second at 60 frames/s               1,944,000
core cycles per second at 65 cycles a block    126,360,000 of 128,000,000 (98.7%)
spare                                          1,640,000 cycles/s, 0.84 cycles a block,
                                               27,333 cycles a frame
P = 2                                          129 cycles a block, 250.8 M cycles/s, so
                                               four views at 30 frames/s or two at 60
============================================== ==========================================

The sustained four-view run of the testbench measures the mean cycles per block in its steady state (``FIGURE block_cycles``). The limit is 65 at P = 4 and 130 at P = 2, which this build has, since P = 2 halves the throughput. At P = 2 a whole block takes 128 filter cycles and one changeover cycle, so no block takes fewer than 129, and the run measured 129.0 (R17). The rotated run, in which every block splits, is held to the same 130 and measured 130.0 (R17).

Workload geometry
~~~~~~~~~~~~~~~~~

The 65 cycles hold only while the read port can fill a block's footprints within the block time. The port carries one 256-bit beat per cycle, and the R budget of a block is as follows:

- 65 cycles of block time, less 4 cycles from the R register to the macro write of the last beat, leaves 61 cycles.
- The node rows and block-map rows take about 1.1 beats a block. A view 60 blocks wide has node rows of 121 nodes (484 bytes, 16 beats) for each of four cameras and a map row of 60 bytes (2 beats), 66 beats for a row of 60 blocks.
- That leaves about 60 beats with no latency jitter. We bound a block's footprints at about 55 beats, which keeps about 5 cycles a block for jitter that the fill buffer must absorb. The fill buffer lets a block borrow read cycles from the block before it only up to its depth, so the bound holds for each block and not on average.

A 16-beat node-row burst that meets a seam block can take more than the R cycles that the block leaves free. The mesh fetcher should spread its bursts over the block row, and the sustained run shows what remains.

For a camera whose source position moves by (cos a, sin a) per output pixel across and by s (-sin a, cos a) per output row down (rotation a, vertical scale s, unit horizontal scale), the footprint of a 32x8 block spans ``ey = 31 sin a + 7 s cos a`` source rows and ``ex = 31 cos a + 7 s sin a`` source columns. Its rows are at most ``ceil(ey) + 2``. It has 3 beats a row while ``ex`` is at most 31, and 4 in about one block in 16 (the block whose first column is the last of a beat) once ``ex`` exceeds 31. This gives the following limits.

- A whole block fits the 64x16 window while ``ey`` is at most 14. At unit scale that is a rotation of up to about 13 degrees (31 sin 13 + 7 cos 13 = 13.8), and without rotation a vertical scale of up to 2. The rounder figures of 11 degrees and 1.75, which take the node spacing (32 by 8 pixels) in place of the pixel extent (31 by 7), lie on the safe side. Across, a whole block fits while ``ex`` is at most 47, a horizontal scale of up to about 1.5.
- At unit scale without rotation a camera's footprint is 9 rows of 3 beats, 27 beats. A block from one camera takes 27 beats and a seam block 54, within the bound.
- A block from one camera stays within 55 beats whenever it is whole and has 3 beats a row (at most 16 x 3 = 48). With 4 beats a row it needs 13 rows or fewer, which at unit scale holds up to a rotation of about 7.5 degrees.
- A seam block stays within 55 beats only with at most 9 rows of 3 beats per camera, that is ``ey`` at most 7. That is unit vertical scale or magnification without rotation. At a rotation of 1 degree a seam block already needs 10 rows per camera, 60 beats, or 80 with 4-beat rows.

Beyond the bound the read port sets the pace, at about one cycle per beat. A frame of four 1920x1080 views has 27,333 spare cycles at 60 frames/s, so some slower blocks still leave the frame rate at 60, but every such block is over the limit of 65 cycles.

Split blocks
~~~~~~~~~~~~

A split block takes one changeover cycle per part. Halves take 2 x (32 + 1) = 66 cycles and quarters 4 x (16 + 1) = 68 cycles of filter time, even with unlimited read bandwidth. Each part has its own footprint, and the read port usually decides.

============================================= ================================== ===================
geometry                                      footprints of one camera           beats a block,
                                                                                 one camera
============================================= ================================== ===================
rotation 20 degrees, halves                   2 halves of up to 16 rows x 3      up to 96
vertical scale 2.5, halves                    2 halves of up to 10 rows x 3      up to 60
rotation 40 degrees, quarters                 4 quarters of up to 14 rows x 2    up to 112
============================================= ================================== ===================

This is a known limit of the architecture. A camera rotated by 20 degrees at unit scale, which the calibration guarantee allows, splits every block into halves. The halves alone take 66 cycles, which at 1,944,000 blocks/s is 128.3 M cycles/s and so above the clock. Their footprints need up to 96 beats a block, so four such views run at about 128 M / (32,400 x 96) = 41 frames/s. Keeping such blocks whole would need taller and narrower windows, which this design does not have.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

================ ============================================== ============
item             derivation                                     area
================ ============================================== ============
window macros    16 x 784.48 x 64.36 um                         0.808 mm2
mesh macros      4 x 416.64 x 191.34 um                         0.319 mm2
all macros                                                      1.127 mm2
standard cells   estimate, about 105,000 cells at about 18 um2  1.9 mm2
core             (1.9 + 1.127) mm2 / 0.62                       4.88 mm2
================ ============================================== ============

The floorplan makes the die a 4:1 strip and keeps the core 10.08 um in from its east and west edges and 11.34 um (three rows) in from its north and south edges. For 4.88 mm2 of core this gives 290 rows, a core of about 4453 x 1096 um and a die of about 4474 x 1119 um. A core of exactly 4:1 would be 4419 x 1105 um (width the square root of 4 x 4.88 mm2), and the round first estimate of 4440 x 1110 um lies between the two. The cell area is an estimate until synthesis, and the die is fixed at RTL freeze from the measured cell area at the same 62% starting utilization. The macros are 1.127 mm2, well above the early estimate of 0.85 mm2, which is why the core is larger than the early estimate of 4.3 mm2 in total.

At RTL freeze (commit 5b106a7) synthesis gave 147,440 cells, and the placed design needs 3.16 mm2 of standard cells once scan, the trees and repair are in. The floorplan at 62% starting utilization then gives a die of 5090.40 x 1270.08 um with a core of 5070.24 x 1247.40 um (run R10).

Power and IR drop
~~~~~~~~~~~~~~~~~

The limit is a static drop of 2% per rail at 1.25 times the four-view load. Static drop is linear in current, so at the load itself the limit is 2% / 1.25 = 1.6%, or 19.2 mV of 1.2 V. This is the figure in the locked limits, and the sign-off IR check measures it with the twelve tap points as sources. The 2% counts from the chip's supply to the cells, so the drops of the chip grid up to the taps and of the block from them add. The locked limit lets the block use all of it, and the drop that the block measures leaves the rest to the chip grid, as the integration notes state.

We expect 200 to 300 mW at the typical corner. This is an estimate, and the power of the sustained run's activity on the routed design will replace it. At 1.2 V it is 167 to 250 mA, or 28 to 42 mA for each of the six VDD taps with equal shares of the strip (35 to 52 mA at 1.25 times the load).

Port budgets
~~~~~~~~~~~~

Every port is registered beside its pin, and a READY input may also drive its skid register's load enable within the time inside. The budgets outside the block are the locked ones. Inputs are driven by ``sg13g2_buf_2``, outputs drive 30 fF, and the clock pins are driven by ``sg13g2_buf_8``.

============ ======= ======== ========= ============ =====================
interface    clock   period   outside   inside       inside, less setup
                                                     uncertainty
============ ======= ======== ========= ============ =====================
AXI          clk     7.8125   3.1       4.7125       4.48
APB, irq     pclk    20       10        10           9.4
TAP, scan    tck     40       20        20           18.8
============ ======= ======== ========= ============ =====================

All figures are in ns. In ``shift`` and ``capture`` every clock has a 40 ns period and the budgets outside stay the same. TDO is launched on the rising edge of ``tck`` and timed against the next rising edge, so it has 18.8 ns inside. A launch on the falling edge would leave 20 - 20 = 0 ns.

Macro timing
~~~~~~~~~~~~

The figures below are from the kit's slow Liberty (1.08 V, 125 C) of the two macros, at a clock transition of about 0.19 ns and a few fF of load, and from the slow Liberty of the standard cells.

====================================================== ============ ============
figure                                                 512x32       64x64
====================================================== ============ ============
clock to A_DOUT                                        6.45 ns      5.22 ns
with 5% OCV                                            6.77 ns      5.48 ns
period less setup uncertainty (7.8125 - 0.235)         7.58 ns      7.58 ns
gain from the early macro clock                        0.8 ns       0.8 ns
left for wire, register setup and clock OCV            1.6 ns       2.9 ns
====================================================== ============ ============

After about 0.1 ns of OCV on the clock paths about 1.5 ns and 2.8 ns remain. The read register is a scan flop (``sg13g2_sdfrbp_1``, setup about 0.35 ns at the slow corner) placed at the macro pins, which leaves about 1.15 ns and 2.45 ns for the wire from A_DOUT to it. This is why A_DOUT goes into the register with no logic in between.

The macro clock pins are clocked about 0.8 ns ahead of the registers' mean arrival. Address and data setup of the macros is negative (about -0.6 to -0.9 ns at sharp slews) and the enables need about 0.3 to 0.6 ns, so the write and address paths can give up the 0.8 ns. Their hold at the slow corner is up to 1.05 ns for data and mask and 0.85 to 1.02 ns for the address, against a clock-to-output of about 0.37 to 0.40 ns of the launching flop. Without the early clock each such input would need a delay cell (``sg13g2_dlygate4sd3_1``, 16.33 um2, about 0.66 ns at the slow corner). With A_BM tied high the macros have 2,708 such inputs (data, address and three enables of both ports, and BIST enable), and 2,708 x 16.33 um2 = 0.044 mm2 is 2.3% of the cell area, over the 2% hold-buffer target. The early clock brings the hold need down to about 1.05 + 0.05 - 0.8 = 0.3 ns, below the launching flop's clock-to-output, with about 0.07 ns to spare. That margin is small, so the 0.8 ns is taken against the registers that drive the macro, which sit beside it in its channel. The flow sets the lead from its estimate of the tree before routing, and the routed layout of R34 reads 0.79 ns at the slow corner. The skew target of 0.7 ns applies to every sink of the core clock. Over the registers it is met, but with the macro clock pins counted the early clock puts it over the limit at the slow corner, which stands as a miss (Summary below).

MBIST time
~~~~~~~~~~

March C- makes 10 operations per word, one per cycle. The 512-word mesh macros set the time at 10 x 512 = 5,120 cycles, while the 64-word window macros finish after 640. Entry through the bus stages and the guard cycle around A_BIST_EN, the drain of the last compare and the exit add a few tens of cycles, so a run takes about 5,200 core cycles against the limit of 20,000. The MBIST run of the testbench measures it (``FIGURE mbist_cycles``).

Summary
~~~~~~~

================================ ====================== ============================== ==================================
target                           limit                  derived or estimated           shown by
================================ ====================== ============================== ==================================
starting utilization             62%                    62.1% (R34)                    floorplan check
cycles per block                 130 at P = 2           129 (130 split, R34)           sustained four-view run
MBIST                            20,000 cycles          about 5,200                    MBIST run
static IR drop                   1.6% at the load       left for the run               first full layout pass
hold buffers                     2% of cell area        about 0 on macro inputs with   first full layout pass
                                                        the early macro clock
core-domain skew                 0.7 ns                 0.231 ns over the registers;   own skew check (R34)
                                                        1.026 ns over every sink at
                                                        the slow corner, a miss
================================ ====================== ============================== ==================================

Floorplan and power
-------------------

The block is a 4:1 strip with the ISP to the east and the display controller to the south, so neither edge has pins. Both AXI ports face the fabric on the north edge, with ``axi_rd_*`` west of centre, ``clk`` and ``rst_n`` at the centre and ``axi_wr_*`` east of centre. APB, TAP and scan pins are on the west edge.

.. code-block:: none

   north:          axi_rd_*           clk, rst_n          axi_wr_*
   +----------+-------------------------+--------------------+-------------------------+----------+
   | APB, TAP | engine 0 tap select     | fetch scheduler,   | engine 1 tap select     |          |
   |          | and filters             | AXI managers,      | and filters             |          |
   +----------+-------------------------+ coordinate         +-------------------------+----------+
   |          |W c W|W c W|W c W|W c W| | generator,         | |W c W|W c W|W c W|W c W|          |
   | mesh 0,1 |W c W|W c W|W c W|W c W| | blender, MBIST     | |W c W|W c W|W c W|W c W| mesh 2,3 |
   |          |W c W|W c W|W c W|W c W| | controller         | |W c W|W c W|W c W|W c W|          |
   +----------+-------------------------+--------------------+-------------------------+----------+
   west edge: APB, TAP and scan pins            south and east edges: no pins

   W  window macro standing upright, 64.36 um wide and 784.48 um tall
   c  channel about 100 um wide, open to the band above

Over a 64x64 macro Metal1 to Metal3 are blocked and Metal4 carries the supply, so only Metal5 and TopMetal1 cross it. A channel closed in by macros could not reach the logic. We therefore stand each window macro upright (R90, which its LEF allows) and place them in facing pairs, mirrored so that both pin edges face a channel about 100 um wide. Each channel is open at its north end to the logic band above the macros, which is about 1096 - 784 = 312 um tall. A pair with its channel is about 229 um wide, and an engine of four pairs about 950 um.

- The read registers and write queues sit in the channels at the macro pins. The tap select and the filters sit in the band above the engine. A read register at the south end of a channel is about 800 um below the band and up to about 475 um to the side of the engine's centre, so the tap-select nets run up to about 1.3 mm within their cycle.
- The engines sit either side of the centre, which holds the AXI managers, the fetch scheduler and the blender below the AXI pins. The fill bus has one register stage between the R register and each engine's fill buffer.
- The mesh macros sit at the two ends, with their pins toward the logic, because only 32-bit node traffic goes to them.
- An engine region (four channels and the band above, about 0.6 mm2) would hold its estimated 24,000 cells (about 0.43 mm2) at about 70%, so some of its logic spills toward the centre.

If the upright macros meet a kit rule or a power-grid problem, the fallback keeps the macros unrotated in rows and splits each engine's rows by a vertical routing spine between its two word-bank columns. The choice is judged at global route by the overflow over and beside the arrays.

Power grid
~~~~~~~~~~

The block uses Metal1 to TopMetal1, and signals may use TopMetal1 over the arrays. TopMetal2 belongs to the chip grid.

- Metal1 rails follow the standard-cell rows.
- A Metal5 mesh covers the whole core. Metal5 runs east to west, so it carries current along the strip between the TopMetal1 straps. Metal1 rails alone cannot do this over a logic band.
- Metal5 is laid over the macros' Metal4 supply pins. The mesh macros, unrotated or mirrored, keep their Metal4 pins running north to south, and Metal5 crosses them. In the upright window macros the Metal4 pins run east to west, parallel to Metal5, so there they are joined by Metal5 laid along the pins or by via stacks from the TopMetal1 straps that cross each column.
- TopMetal1 straps run north to south and join the rails and the Metal5 mesh.

The chip grid feeds the block through six VDD and six VSS taps on the TopMetal1 straps, one pair at each of x = (k + 0.5) W / 6 for k = 0 to 5, where W is the die width, at mid-height. VDD is 20 um west of that line and VSS 20 um east of it. For the first die (W = 4474 um) the lines are at about x = 373 + 746 k um and the taps at y = 559 um. These twelve points are the power sources of the sign-off configuration, in place of the default of every top strap. Each tap pair serves about 746 um of strip, and the IR run reports the worst drop near each end of the strip as well as overall.
