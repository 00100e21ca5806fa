# ----------------------------------------------------------------------------
# hold_cells.tcl  Delay cells that hold repair may use
# ----------------------------------------------------------------------------
# The platform bars every fractional-drive cell, the HB delay cells among
# them. Hold repair may use the delay cells: with buffers alone it took
# 15,264 cells after the tree (P9), where each delay cell gives two to
# three buffers' worth of delay in less area.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
