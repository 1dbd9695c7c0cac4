# Threshold voltages that the ECO and every stage after it load
#
# The ECO gives the clk tree's cells their SLVT twins (flow/eco_vt.tcl), so the ECO, the finish,
# the figures and the hand-off views load the SLVT views beside LVT. The stages before the ECO
# load LVT alone, as ASAP7_USE_VT in flow/config.mk gives. The ECO's repair keeps to LVT, and its fill
# takes SLVT fillers beside SLVT cells.
LATE_VT := LVT SLVT
