# Threshold voltages that the clock tree stage and every stage after it load
#
# Once the tree is built, the clk tree's cells take their SLVT twins (flow/eco_vt.tcl), so the tree
# stage, routing, the ECO, the finish, the figures and the hand-off views load the SLVT views beside
# LVT. Synthesis, floorplan and placement load LVT alone, as ASAP7_USE_VT in flow/config.mk gives.
# Every repair keeps to LVT, and the fill takes SLVT fillers beside SLVT cells.
LATE_VT := LVT SLVT
