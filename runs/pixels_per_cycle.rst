Choice of pixels per cycle
==========================

The plan sets ``PIXELS_PER_CYCLE`` (P) at the first synthesis so that the cell count comes nearest the planned 105,000. Only P = 2 and P = 4 are possible, because a group of P pixels must tile the 16-pixel rows of a quartered block.

Cells were counted with the project's synthesis script (``make synth``) at both values, on the first whole RTL:

====== ======================= ============== ==================== =====================
P      synthesized cells       registers      distance from plan   run
====== ======================= ============== ==================== =====================
4      169,116                 30,300         +64,116              R1 (first placement)
2      141,297                 28,077         +36,297              R3 (reference placement)
====== ======================= ============== ==================== =====================

P = 2 is nearer, so the design is built at P = 2, set once in the shared package. The planned size is corrected to the measured count, and nothing was padded or cut to reach it. The saving is smaller than the third that the plan expected, because the registers (window fill buffers, write queues, the blender's row store, the configuration and its shadow copy) do not shrink with P.

The cost is throughput. At P = 2 a whole block takes 128 filter cycles and one changeover, 129 cycles, against the specification's 65 at P = 4, so four 1920x1080 views run at about 30 frames/s instead of 60. The locked goal of at most 65 core cycles per block assumes P = 4. It stays open in the pending list with the measured figure, and it is not met by this build.

P = 4 also sits above the size at which the whole sign-off fits this machine at 130 nm (about 150,000 cells), which is a second reason for the smaller value.
