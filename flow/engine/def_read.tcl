foreach lef $::env(DEF_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
write_db $::env(DEF_DB)
