# the engines' sweep with the speed grade's parallel-prefix lane sums (PREFIX_ADD = 1) against the released sweep
# (PREFIX_ADD = 0), registers matched by name, every output and register input proved equal for all inputs and states
read_slang -top histogram_sweep -G PREFIX_ADD=0 rtl/histogram_sweep.sv
rename histogram_sweep gold
design -stash gold
read_slang -top histogram_sweep -G PREFIX_ADD=1 rtl/histogram_sweep.sv
rename histogram_sweep gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
proc
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct
equiv_status -assert
