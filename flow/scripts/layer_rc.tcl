# Wire and via values of every stage, for estimates and extraction alike

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's values leave each via at 0.002 ohm in the database, which
# extraction reads as almost nothing. Sign-off counts the technology LEF's
# cut resistance, so we put those values back: a 3 mm profile bit crosses
# about 90 vias, 1.8 kohm that the flow did not see.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

# The layout tool's own extraction settings
if {[info exists ::env(EXTRACTION_SETUP)]} {
  source $::env(EXTRACTION_SETUP)
}
