# Each reader raises an error on a statement that it does not know, so that
# nothing in a view is skipped.

namespace eval views {}

# liberty
# A group is {type arguments attributes children}, attributes as name and value pairs.
proc views::read_liberty {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel

    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {\\\r?\n} $text " " text
    set pattern {"[^"]*"|[A-Za-z0-9_.+\-!'\[\]]+|[(){}:;,]}
    set rest [string trim [regsub -all $pattern $text ""]]
    if {$rest ne ""} {
        error "$file: unexpected character '[string index $rest 0]'"
    }
    variable tokens [regexp -all -inline $pattern $text]
    variable at 0
    variable source $file

    lassign [parse_body] attributes groups
    if {$at != [llength $tokens]} {
        error "$file: unmatched closing brace"
    }
    if {[llength $attributes] || [llength $groups] != 1 || [lindex $groups 0 0] ne "library"} {
        error "$file: no single library group"
    }
    return [lindex $groups 0]
}

proc views::next_token {} {
    variable tokens
    variable at
    variable source
    if {$at >= [llength $tokens]} {
        error "$source: the file ends inside a statement"
    }
    set token [lindex $tokens $at]
    incr at
    return $token
}

proc views::unquote {token} {
    if {[string index $token 0] eq "\""} {
        return [string range $token 1 end-1]
    }
    return $token
}

proc views::parse_body {} {
    variable tokens
    variable at
    variable source
    set attributes {}
    set groups {}
    while {$at < [llength $tokens] && [lindex $tokens $at] ne "\}"} {
        set name [next_token]
        if {![regexp {^[A-Za-z_]} $name]} {
            error "$source: a statement starts with '$name'"
        }
        set token [next_token]
        if {$token eq ":"} {
            set value {}
            while {[set token [next_token]] ne ";"} {
                if {$token in {"\{" "\}"}} {
                    error "$source: attribute $name has no semicolon"
                }
                lappend value [unquote $token]
            }
            lappend attributes $name [join $value " "]
            continue
        }
        if {$token ne "("} {
            error "$source: '$name' is followed by '$token'"
        }
        set arguments {}
        while {[set token [next_token]] ne ")"} {
            if {$token in {"\{" "\}" ";"}} {
                error "$source: $name has an unclosed argument list"
            }
            if {$token ne ","} {
                lappend arguments [unquote $token]
            }
        }
        set token [next_token]
        if {$token eq ";"} {
            lappend attributes $name $arguments
        } elseif {$token eq "\{"} {
            lassign [parse_body] inner children
            if {[next_token] ne "\}"} {
                error "$source: group $name is not closed"
            }
            lappend groups [list $name $arguments $inner $children]
        } else {
            error "$source: '$name (...)' is followed by '$token'"
        }
    }
    return [list $attributes $groups]
}

proc views::attribute {group name {default ""}} {
    foreach {key value} [lindex $group 2] {
        if {$key eq $name} {
            return $value
        }
    }
    return $default
}

proc views::children {group {type ""}} {
    set found {}
    foreach child [lindex $group 3] {
        if {$type eq "" || [lindex $child 0] eq $type} {
            lappend found $child
        }
    }
    return $found
}

# lef
# {size {width height} pins {name {direction use shapes}} obstructions {layer rects}},
# with shapes as {layer x0 y0 x1 y1} and rects as {x0 y0 x1 y1}, in nm
proc views::read_lef {file macro_name} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all -line {#.*$} $text "" text
    variable lef_tokens [regexp -all -inline {;|[^\s;]+} $text]
    variable lef_at 0
    variable source $file

    set macro ""
    while {$lef_at < [llength $lef_tokens]} {
        set keyword [lef_token]
        switch -- $keyword {
            VERSION - BUSBITCHARS - DIVIDERCHAR - NAMESCASESENSITIVE {
                lef_statement
            }
            UNITS - PROPERTYDEFINITIONS {
                while {[lef_statement] ne [list END $keyword]} {}
            }
            MACRO {
                set name [lef_token]
                if {$name ne $macro_name} {
                    error "$file: macro $name, not $macro_name"
                }
                if {$macro ne ""} {
                    error "$file: two macros named $name"
                }
                set macro [lef_macro $name]
            }
            END {
                if {[lef_token] ne "LIBRARY"} {
                    error "$file: END without its block"
                }
            }
            default {
                error "$file: unread statement $keyword"
            }
        }
    }
    if {$macro eq ""} {
        error "$file: no macro $macro_name"
    }
    return $macro
}

proc views::lef_token {} {
    variable lef_tokens
    variable lef_at
    variable source
    if {$lef_at >= [llength $lef_tokens]} {
        error "$source: the file ends inside a statement"
    }
    set token [lindex $lef_tokens $lef_at]
    incr lef_at
    return $token
}

# words up to the next semicolon, or a block end, which has none
proc views::lef_statement {{first ""}} {
    set words {}
    if {$first ne ""} {
        lappend words $first
    }
    while {1} {
        set token [lef_token]
        if {$token eq ";"} {
            return $words
        }
        lappend words $token
        if {[lindex $words 0] eq "END" && [llength $words] == 2 && [lindex $words 1] in {UNITS PROPERTYDEFINITIONS}} {
            return $words
        }
    }
}

proc views::lef_macro {name} {
    variable source
    set macro [dict create size {} pins {} obstructions {}]
    while {1} {
        set keyword [lef_token]
        switch -- $keyword {
            CLASS - FOREIGN - SYMMETRY - SITE - PROPERTY - EEQ - SOURCE {
                lef_statement
            }
            ORIGIN {
                set words [lef_statement]
                if {[lindex $words 0] != 0 || [lindex $words 1] != 0} {
                    error "$source: an origin off 0 0 is not read"
                }
            }
            SIZE {
                set words [lef_statement]
                if {[llength $words] != 3 || [lindex $words 1] ne "BY"} {
                    error "$source: unread SIZE [join $words]"
                }
                dict set macro size [list [nm [lindex $words 0]] [nm [lindex $words 2]]]
            }
            PIN {
                set pin [lef_token]
                if {[dict exists $macro pins $pin]} {
                    error "$source: pin $pin twice"
                }
                dict set macro pins $pin [lef_pin $pin]
            }
            OBS {
                foreach shape [lef_geometry] {
                    dict lappend obstructions [lindex $shape 0] [lrange $shape 1 end]
                }
                dict set macro obstructions [dict merge [dict get $macro obstructions] $obstructions]
                unset obstructions
            }
            END {
                if {[lef_token] ne $name} {
                    error "$source: macro $name is not closed"
                }
                return $macro
            }
            default {
                error "$source: unread statement $keyword in macro $name"
            }
        }
    }
}

proc views::lef_pin {name} {
    variable source
    set pin [dict create direction "" use SIGNAL shapes {}]
    while {1} {
        set keyword [lef_token]
        switch -glob -- $keyword {
            DIRECTION - USE {
                dict set pin [string tolower $keyword] [lindex [lef_statement] 0]
            }
            SHAPE - ANTENNA* - TAPERRULE - NETEXPR - SUPPLYSENSITIVITY - GROUNDSENSITIVITY - MUSTJOIN {
                lef_statement
            }
            PORT {
                dict lappend pin shapes {*}[lef_geometry]
            }
            END {
                if {[lef_token] ne $name} {
                    error "$source: pin $name is not closed"
                }
                return $pin
            }
            default {
                error "$source: unread statement $keyword in pin $name"
            }
        }
    }
}

# LAYER and RECT statements up to END
proc views::lef_geometry {} {
    variable source
    set shapes {}
    set layer ""
    while {1} {
        set keyword [lef_token]
        switch -- $keyword {
            LAYER {
                set layer [lindex [lef_statement] 0]
            }
            CLASS {
                lef_statement
            }
            RECT {
                set box [lef_statement]
                if {[lindex $box 0] eq "MASK"} {
                    set box [lrange $box 2 end]
                }
                if {[llength $box] != 4 || $layer eq ""} {
                    error "$source: unread RECT [join $box]"
                }
                lassign [lmap value $box {nm $value}] x0 y0 x1 y1
                lappend shapes [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
            }
            END {
                return $shapes
            }
            default {
                error "$source: $keyword shapes are not read"
            }
        }
    }
}

proc views::nm {microns} {
    if {![string is double -strict $microns]} {
        error "'$microns' is not a length"
    }
    return [expr {round($microns * 1000.0)}]
}

# def
# The PINS section as {name {direction use shapes}}, shapes placed as in the
# LEF, and the die as {x0 y0 x1 y1}, in nm.
proc views::read_def_pins {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "\nPINS " $text]
    set end [string first "\nEND PINS" $text $start]
    if {$start < 0 || $end < 0} {
        error "$file: no PINS section"
    }
    set pins_text [string range $text $start $end]
    set text [string range $text 0 $start]

    if {![regexp -line {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $text -> units]} {
        error "$file: no UNITS DISTANCE MICRONS"
    }
    set scale [expr {1000.0 / $units}]
    if {![regexp -line {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $text -> x0 y0 x1 y1]} {
        error "$file: no rectangular DIEAREA"
    }
    set die [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $scale)}}]
    if {![regexp {^\nPINS\s+(\d+)\s*;(.*)$} $pins_text -> count body]} {
        error "$file: unread PINS line"
    }

    set pins [dict create]
    foreach entry [lrange [split [regsub -all {\n\s*-\s} "\n$body" "\x01"] "\x01"] 1 end] {
        set entry [string trim $entry]
        if {[string index $entry end] ne ";"} {
            error "$file: pin entry without a semicolon: [string range $entry 0 60]"
        }
        set clauses [lmap clause [split [string range $entry 0 end-1] +] {string trim $clause}]
        set name [lindex $clauses 0]
        set pin [dict create direction "" use SIGNAL shapes {}]
        set pending {}
        foreach clause [lrange $clauses 1 end] {
            set words [regexp -all -inline {\S+} $clause]
            switch -- [lindex $words 0] {
                NET - SPECIAL - SPECIALNET {}
                DIRECTION - USE {
                    dict set pin [string tolower [lindex $words 0]] [lindex $words 1]
                }
                PORT {
                    if {[llength $pending]} {
                        error "$file: pin $name has an unplaced port"
                    }
                }
                LAYER {
                    set numbers [regexp -all -inline -- {-?\d+} [regsub {^LAYER\s+\S+} $clause ""]]
                    if {[llength $numbers] != 4 || ![regexp {^LAYER\s+\S+\s+\(} $clause]} {
                        error "$file: unread LAYER clause of $name: $clause"
                    }
                    lappend pending [list [lindex $words 1] {*}$numbers]
                }
                FIXED - PLACED - COVER {
                    if {![regexp {^\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)$} $clause -> px py orientation]} {
                        error "$file: unread placement of $name: $clause"
                    }
                    foreach shape $pending {
                        lassign $shape layer a b c d
                        lassign [orient $a $b $orientation] ax ay
                        lassign [orient $c $d $orientation] cx cy
                        set rect [lmap value [list [expr {min($ax, $cx) + $px}] [expr {min($ay, $cy) + $py}] \
                            [expr {max($ax, $cx) + $px}] [expr {max($ay, $cy) + $py}]] {expr {round($value * $scale)}}]
                        dict lappend pin shapes [list $layer {*}$rect]
                    }
                    set pending {}
                }
                default {
                    error "$file: unread clause of pin $name: $clause"
                }
            }
        }
        if {[llength $pending]} {
            error "$file: pin $name has shapes without a placement"
        }
        dict set pins $name $pin
    }
    if {[dict size $pins] != $count} {
        error "$file: PINS $count, but [dict size $pins] entries"
    }
    return [list $pins $die]
}

proc views::orient {x y orientation} {
    switch -- $orientation {
        N {return [list $x $y]}
        W {return [list [expr {-$y}] $x]}
        S {return [list [expr {-$x}] [expr {-$y}]]}
        E {return [list $y [expr {-$x}]]}
        FN {return [list [expr {-$x}] $y]}
        FS {return [list $x [expr {-$y}]]}
        FW {return [list $y $x]}
        FE {return [list [expr {-$y}] [expr {-$x}]]}
    }
    error "unknown orientation $orientation"
}
