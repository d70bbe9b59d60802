mcfi_lane
=========

A lane interpolates one output pixel a cycle. It holds the previous-frame
interpolators ``u_prev_luma`` and ``u_prev_chroma`` and the next-frame
interpolators ``u_next_luma`` and ``u_next_chroma``, all fed from the
aligner's window registers and all moving on ``advance``. The lane adds
no logic of its own. Its four predictions appear together four cycles
after the group leaves the aligner.

The previous-frame units connect only to the aligner's previous-frame
window and the next-frame units only to its next-frame window, so
placement can keep each frame's interpolators in its own half of the die,
as the floorplan expects.
