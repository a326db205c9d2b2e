# The node store's reads into their capture registers at the slow corner: the worst slack of each macro, and the
# clock arrival at the macro against that at the capture register
set file [open $reports/node_store_read.txt w]
foreach macro {u_node_store.u_macro0.u_macro u_node_store.u_macro1.u_macro} {
    set path [find_timing_paths -from [get_cells $macro] -path_delay max -scenes slow -sort_by_slack]
    set capture [get_property [get_property $path endpoint] full_name]
    puts $file [format "%s slack %.3f ns to %s" $macro [get_property $path slack] $capture]
}
close $file
report_checks -from [get_cells u_node_store.u_macro*.u_macro] -path_delay max -scenes slow -group_path_count 2 \
    -format full_clock_expanded -digits 3 >> $reports/node_store_read.txt
