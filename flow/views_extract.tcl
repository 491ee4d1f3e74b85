source flow/load.tcl

set views $::env(VIEWS_DIR)
read_db $build/final.odb

# The database holds the platform's via resistances from setRC.tcl, a tenth of the kit's. Sign-off
# extracts with the kit's cut resistances, so they are set again before the extraction.
set tech [ord::get_db_tech]
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

# nominal parasitics, couplings kept
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $views/pdc_slice_nominal.spef.next
file rename -force $views/pdc_slice_nominal.spef.next $views/pdc_slice_nominal.spef

# Sign-off extracts once and times the slow and fast corners at 1.12 and 0.88 of that capacitance;
# scripts/spef_scale.py writes each corner's values from this nominal file.
