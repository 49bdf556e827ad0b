# the technology, cell and SRAM LEFs and a DEF, for the sessions of the later ECO
# rounds that start from DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_INPUT)
