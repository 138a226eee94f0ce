foreach lef $::env(LEF) {
    read_lef $lef
}
read_def $::env(DEF)
source $::env(EDIT)
write_def $::env(OUT)
