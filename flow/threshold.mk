# Threshold voltages that the clock tree stage and every stage after it load
#
# Once the tree is built, the clk tree's cells take their SLVT twins (flow/eco_vt.tcl), so the tree
# stage and routing load the SLVT views beside LVT. Synthesis, floorplan and placement load LVT
# alone, as ASAP7_USE_VT in flow/config.mk gives. The resizer's repairs keep to LVT, and the fill
# takes fillers of each cell's own threshold voltage.
LATE_VT := LVT SLVT

# The ECO gives logic cells on tight setup paths their SLVT twins and on tight hold paths their
# slower RVT twins (flow/eco_setup_vt.tcl), so the ECO, the finish, the figures and the hand-off
# views load the RVT views as well.
ECO_VT := LVT SLVT RVT
