# the router's own breakdown of each failing register: logic, wire or skew
report_failing_paths -format tsv -max_count 200 -file $build/placed.failing.tsv
