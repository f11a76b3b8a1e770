set file $::env(VIEWS_FILE)
set value $::env(VIEWS_VALUE)
set channel [open $file]
set text [read $channel]
close $channel

switch $::env(VIEWS_CHANGE) {
  remove_pin {
    set start [string first "pin(\"$value\")" $text]
    if {$start < 0} {
      error "damage: no pin $value in $file"
    }
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
      switch -- [string index $text $index] {
        "\{" {incr depth}
        "\}" {incr depth -1}
      }
      if {$depth == 0} break
    }
    set cut [string last "\n" $text $start]
    set resume [string first "\n" $text $index]
    set text "[string range $text 0 [expr {$cut - 1}]][string range $text $resume end]"
  }
  size {
    if {![regsub {\n(\s*)SIZE\s+\S+\s+BY} $text "\n\\1SIZE $value BY" text]} {
      error "damage: no SIZE in $file"
    }
  }
  default {
    error "damage: no change $::env(VIEWS_CHANGE)"
  }
}

set channel [open $file w]
puts -nonewline $channel $text
close $channel
