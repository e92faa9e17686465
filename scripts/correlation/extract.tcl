# Extraction variants of a final layout

foreach name {CORRELATION_DB CORRELATION_EXTRACTED} {
  if {![info exists ::env($name)]} { error "extract: $name is not set" }
}
if {![file isfile $::env(CORRELATION_DB)]} { error "extract: missing input $::env(CORRELATION_DB)" }
read_db $::env(CORRELATION_DB)

# Apply the correction, if any
if {[info exists ::env(CORRELATION_CORRECTION)] && $::env(CORRELATION_CORRECTION) ne "none"} {
  puts "extract: sourcing $::env(CORRELATION_CORRECTION)"
  source $::env(CORRELATION_CORRECTION)
}

# Extract with the options given
set options [expr {[info exists ::env(CORRELATION_EXTRACT_OPTIONS)] ? $::env(CORRELATION_EXTRACT_OPTIONS) : {}}]
puts "extract: options {$options}"
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$options
write_spef $::env(CORRELATION_EXTRACTED)
puts "extract: wrote $::env(CORRELATION_EXTRACTED)"
