/^ sg13g2_sdfrbpq_[12] \\u_core\.u_passthrough\.launch_q\[5\]\$_DFF_PN0_ /{
:instance
/);$/!{
N
b instance
}
s/^\(.*\.CLK(\)\([^)]*\)\(),.*\.RESET_B(\)\([^)]*\)\(),.*\.D(\)\([^)]*\)\().*\)$/ wire extra_launch_q5;\n sg13g2_dfrbpq_1 extra_launch_stage5 (.Q(extra_launch_q5),\n    .CLK(\2),\n    .RESET_B(\4),\n    .D(\6));\n\1\2\3\4\5extra_launch_q5\7/
}
