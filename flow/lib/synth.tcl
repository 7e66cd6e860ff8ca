# Yosys synthesis of one block, flat, mapped at the slow corner
yosys -import

set top $::env(TOP)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set cell_lib $::env(CELL_LIB)

# kit cells and macros as black boxes
read_liberty -lib -overwrite $cell_lib
foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib -overwrite $lib
}

# elaborate
read_slang --top $top -G LANES=$::env(LANES) --ignore-assertions {*}$::env(RTL)
hierarchy -check -top $top

# generic synthesis
synth -flatten -top $top -run :fine
synth -top $top -run fine:check -noabc

# Registers take the name of the net they drive, so that equivalence
# matches them without a search.
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# The kit's clock gate is on the flow's do-not-use list for mapping only.
# The RTL instantiates it on purpose behind its wrapper, so it stays.
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
    lappend dont_use -dont_use $cell
}

# map flops, then logic for delay at the clock period
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file

set script $results/abc.script
set file [open $script w]
puts $file "strash\ndch\nmap -B 0.9 -D $::env(CLOCK_PS)\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $file
abc -script $script -liberty $cell_lib {*}$dont_use -constr $constraints

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# reports, with and without the buffers that ABC adds
set stat_libs [list -liberty $cell_lib]
foreach lib $::env(MACRO_LIBS) {
    lappend stat_libs -liberty $lib
}
tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat {*}$stat_libs
tee -a $reports/synth_stat.txt log "Without buffers"
tee -a $reports/synth_stat.txt stat {*}$stat_libs t:* t:sg13g2_buf_* %d

check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
