# 800 MHz grade
set level duxbury_fec
set synthesis_vts {RVT LVT}
set cell_vts {RVT LVT}
