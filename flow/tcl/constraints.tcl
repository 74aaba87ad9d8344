# Any object that a constraint names and the design lacks stops the stage.
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set messages [utl::teeStringEnd]
    if {[regexp -line {^.*(STA-0366|STA-0363|STA-0364|STA-0365|STA-0367|STA-0471|STA-0349|STA-0350|not found).*$} $messages line]} {
        error "constraints in $file match nothing: $line"
    }
}

# Unclocked registers, unconstrained endpoints and loops stop the stage.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set messages [utl::teeStringEnd]
    if {[string trim $messages] ne ""} {
        error "check_setup found problems"
    }
}
