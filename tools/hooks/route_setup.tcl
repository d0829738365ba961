# repair settings from global routing on
# with crosstalk_buffers 0, the layout tool's repairs leave out its cures of nets that
# neighbours may throw: by default they buffer every net into or over a hardened block for
# sharper edges, which no limit asks for. the slew, capacitance and fanout limits still hold.
# the setting is kept in the saved database, so the detailed route and its repair follow it.
if {!$::crosstalk_buffers} {
  set_signoff_parts -noise_cures 0
}
