# Sign-off's OpenROAD refuses the layout tool's database schema, so the routed base that
# an ECO starts from is written again here, from its DEF, as OpenROAD's own database.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_db $::env(START_DB)
