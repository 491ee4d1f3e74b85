# ECO 2's RTL against ECO 3's with RESERVE held at @FIELD@; the macros are cut (their inputs compared
# as outputs, their outputs shared inputs) and the clock gates are the AND of clock and enables

read_slang @STUBS@ @GOLD@ --top pdc_slice
hierarchy -top pdc_slice
proc
memory
flatten
opt_clean
select -set macro_out t:RM_* %co1:+[A_DOUT] w:* %i
select -set macro_in t:RM_* %ci1 w:* %i
expose @macro_in
expose -input @macro_out
delete t:RM_*
rename pdc_slice gold
design -stash gold

read_slang @STUBS@ @GATE@ --top pdc_slice
hierarchy -top pdc_slice
proc
memory
flatten
opt_clean
select -set macro_out t:RM_* %co1:+[A_DOUT] w:* %i
select -set macro_in t:RM_* %ci1 w:* %i
expose @macro_in
expose -input @macro_out
delete t:RM_*
select -assert-count 1 w:u_config.reserve_q %ci1:+[Q] w:u_config.reserve_q %d
delete w:u_config.reserve_q %ci1:+[Q] w:u_config.reserve_q %d
connect -set u_config.reserve_q @FIELD@
opt_clean
rename pdc_slice gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
