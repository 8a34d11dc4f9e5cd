# laypnr: wire estimates from the extraction rules, which foretell the routed timing
set_extraction_rules_file $::rc_rules
