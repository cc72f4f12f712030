# Extraction of a routed block for an ECO round, in a session of its own. OpenRCX splits the wires of the database
# that it extracts, and a database written after it, then streamed, lost M2 shapes in the GDS (run route_07: 27 of
# them, sign-off lvs gds/wires). The edit session therefore reads this SPEF and keeps the routed wires as they are.
# PSE_ECO_IN is the routed database, PSE_ECO_DIR the round's folder.
source $env(PSE_ROOT)/flow/setup.tcl
read_db $env(PSE_ECO_IN)
source $env(PSE_ROOT)/flow/extraction.tcl
file mkdir $env(PSE_ECO_DIR)
extract_routed $env(PSE_ECO_DIR)/routed.spef none
