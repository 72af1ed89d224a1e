# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M8 at 5.4 um puts a via stack onto every M5 strap at each M6 pitch, and M9 at 10.8 um
# keeps the M8 runs from a feed to 5.4 um. Both carry power only, so their density costs
# no signal track. M8 stays 0.6 um wide because the M5 to M8 stacks take its height, and
# their M6 landing must stay under the 0.64 um that M6 allows across its direction.
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M8 -width 0.6 -spacing 0.6 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# M7 carries no straps, and M6 runs parallel to M8, so M8 lands on M5 by stacked vias
# between the M6 straps. The stock cut pitch leaves V6 cuts 34 nm apart against the
# deck's 45, and the V8 arrays need 0.114 um.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# Each macro draws about 12 mA through M4 bars across its width. A pair of M5 straps every
# 1.08 um over it meets each bar eight times a net and takes the current up to M6 and M8
# at every crossing. The grid has no halo, so that the cell grid's M5 straps run up to
# the macro and the rails beside it keep their vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078}
