# Spare cell pool settings of the test design

set spare_plan_file tests/cases/spares/plan.tsv
set spare_pitch_x 1.62
set spare_pitch_y 0.54
set spare_macro_keepout 1.5
set spare_radius 8.0
set spare_band_share 0.05
set spare_tie_fanout 32
set spare_field_share 0.02
