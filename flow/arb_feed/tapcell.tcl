# ------------------------------------------------------------------------------
# tapcell.tcl : well taps and end caps
# ------------------------------------------------------------------------------

source flow/arb_feed/setup.tcl
load_stage pdn

# The rows were cut around the SRAM halos at macro placement, so the halo here
# only repeats it. Taps every 25 um keep each cell well inside the 30 um rule.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 \
  -halo_width_y 2.0

# Supply pins of the new cells
global_connect

save_stage tapcell
