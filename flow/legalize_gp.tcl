# Legal copy of the globally placed database
#
# Global placement leaves cells off the rows and may let one overlap a
# blockage edge, so the floorplan check judges a legalized copy instead.

read_db $::env(IQA_GP_DB)
detailed_placement
check_placement -verbose
write_db $::env(IQA_LEGAL_DB)
