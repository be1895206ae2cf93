# 800 MHz grade
set level duxbury_fec
set cell_vts {RVT LVT}
