# 1.0 GHz grade
set level duxbury_fec_1g
set cell_vts {RVT LVT}
