# Wire extraction with one rules file

read_lef $::env(TECH_LEF)
read_def $::env(DEF_FILE)

# Extract and write the parasitics
extract_parasitics -ext_model_file $::env(RULES_FILE)
write_spef $::env(SPEF_FILE)
