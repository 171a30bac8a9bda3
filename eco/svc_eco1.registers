# Registers whose next state the patch changes: the second camera's pixels
# at the blender's input (Y, U and V of both pixels, bits 48 to 95).
u_seam_blend\.in_pixels\[(4[89]|[5-8][0-9]|9[0-5])\]\$_DFF_P_
