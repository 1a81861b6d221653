# The router's tree builder bounds skew with -max_skew, or it spends skew on timing, and aims at a clock slew
# of its own unless -max_slew gives one. Its aim from set_max_transition -clock_path stops at twice the
# library's pace, 115 ps here, which took a quarter more tree area than the 0.15 ns aim of the settings.
set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_slew_aim]
