# 1.0 GHz grade
set level duxbury_fec_1g
set synthesis_vts {RVT LVT}
# SLVT cells are loaded for the layout, and only a last setup repair behind
# the clock tree may choose them, on the paths that still fail there
set cell_vts {RVT LVT SLVT}
