# laypnr's extraction, matched to the sign-off's

# The engine of commit e6c046fa reads clock nets under their non-default rule
# as OpenRCX does; the current one put 7% more capacitance on them, which
# delayed launch clocks by up to 0.12 ns against sign-off.
set_extraction_version e6c046fa

# Estimates foretell the extraction of the corner's rules, vias included.
# -flow keeps them in force where the platform's scripts set wire values again.
set_extraction_rules_file -flow $::env(RCX_RULES)
