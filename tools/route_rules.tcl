read_rule_lef $::env(RULE_LEF)
