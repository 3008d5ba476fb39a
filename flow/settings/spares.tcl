# Spare cell pool settings

set spare_plan_file flow/spare_plan.tsv

# Grid of the pool's places in um: one place for every 1.62 um along a row and every
# second row, so that the pool adds at most about a sixth to the density around it
set spare_pitch_x 1.62
set spare_pitch_y 0.54

# Distance in um that places keep from each macro, beyond which no place lies from its anchor
set spare_macro_keepout 1.5
set spare_radius 40.0

# Gap in um between two macros of the row below which the pin channel between them holds
# no spare
set spare_channel_width 20.0

# Band groups span the registers along each band but this share at each end
set spare_band_share 0.05

# Spare inputs tied to one tie cell at most
set spare_tie_fanout 32

# A field's grid spans the places of its anchor cells and pins but this share at each side
set spare_field_share 0.02
