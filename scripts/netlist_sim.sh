#!/bin/bash
# Netlist simulation helpers

# Sourced by the netlist simulation scripts. NETLIST and CHAINS name the
# stitched netlist and its chain file; everything built goes under SIM_DIR.
set -u
cd "$(dirname "${BASH_SOURCE[0]}")/.."
build=${BUILD_DIR:-build/flow}
NETLIST=${NETLIST:-$build/stitch.v}
CHAINS=${CHAINS:-$build/chains.txt}
SIM_DIR=${SIM_DIR:-build/netsim}
cells_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
library=build/netsim/cells.v
mkdir -p "$SIM_DIR" build/netsim

fail() {
    echo "$1"
    echo "FAIL"
    exit 1
}

require_tools() {
    for tool in iverilog vvp awk; do
        command -v "$tool" > /dev/null || fail "$tool is not installed"
    done
}

require_files() {
    for file in "$@"; do
        [ -f "$file" ] || fail "$file is missing"
    done
}

# Build one cell library for the three threshold flavours. The kit ships
# RVT models only, and every model file repeats the same primitives, so the
# primitives are kept once and the modules are renamed for L and SL.
build_cells() {
    local kinds="SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020"
    for kind in $kinds; do
        require_files "$cells_dir/asap7sc7p5t_$kind.v"
    done
    [ -s "$library" ] && return
    echo "sim: building the cell library"
    {
        cat "$cells_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v"
        for kind in $kinds; do
            for flavour in R L SL; do
                if [ "$kind" = SEQ_RVT_TT_220101 ] && [ $flavour = R ]; then
                    continue
                fi
                awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
                    "$cells_dir/asap7sc7p5t_$kind.v" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g"
            done
        done
    } > "$library.tmp" && mv "$library.tmp" "$library"
}

# Rename the netlist's top and wrap it with the RTL's vector ports; a
# netlist whose bus ports are split into bits is wrapped the same way
build_netlist() {
    local source=$1
    local target=$2
    require_files "$source"
    echo "sim: wrapping $source"
    sed 's/^module grossular_tai\b/module grossular_tai_netlist/' "$source" > "$target"
    awk '
        /^module grossular_tai_netlist/ { inside = 1 }
        inside && /^ *(input|output) / {
            direction = $1
            name = $2
            declared = 0
            if (name ~ /^\[/) {
                split(substr(name, 2), limits, ":")
                declared = limits[1] + 1
                name = $3
            }
            sub(/^\\/, "", name)
            sub(/;$/, "", name)
            base = name
            index_value = -1
            if (match(name, /\[[0-9]+\]$/)) {
                base = substr(name, 1, RSTART - 1)
                index_value = substr(name, RSTART + 1, RLENGTH - 2) + 0
            }
            if (!(base in kind)) {
                order[count++] = base
                kind[base] = direction
                width[base] = 0
            }
            if (declared > 0) {
                bus[base] = 1
                whole[base] = 1
                width[base] = declared
            }
            if (index_value >= 0) {
                bus[base] = 1
                if (index_value + 1 > width[base]) {
                    width[base] = index_value + 1
                }
                bits[base, index_value] = name
            }
        }
        /^endmodule/ { inside = 0 }
        END {
            print "module grossular_tai ("
            for (i = 0; i < count; i++) {
                base = order[i]
                range = bus[base] ? sprintf("[%d:0] ", width[base] - 1) : ""
                printf "  %s logic %s%s%s\n", kind[base], range, base, (i < count - 1 ? "," : "")
            }
            print ");"
            print "  grossular_tai_netlist u_netlist ("
            first = 1
            for (i = 0; i < count; i++) {
                base = order[i]
                if (bus[base] && !whole[base]) {
                    for (b = 0; b < width[base]; b++) {
                        printf "%s    .\\%s (%s[%d])", (first ? "" : ",\n"), bits[base, b], base, b
                        first = 0
                    }
                } else {
                    printf "%s    .%s(%s)", (first ? "" : ",\n"), base, base
                    first = 0
                }
            }
            print "\n  );"
            print "endmodule"
        }
    ' "$target" > "$SIM_DIR/wrapper.sv"
}

# Compile a bench against the wrapped netlist, the cells and the macro models
compile_netlist_bench() {
    local bench=$1
    local image=$2
    shift 2
    require_tools
    require_files "$bench" rtl/models/*.sv
    build_cells
    echo "sim: compiling $bench"
    iverilog -g2012 -o "$image" -s "$(basename "$bench" .sv)" -I "$SIM_DIR" -I tests/netlist "$@" \
        "$bench" "$SIM_DIR/wrapper.sv" "$SIM_DIR/netlist.v" "$library" rtl/models/*.sv \
        > "$image.log" 2>&1 || { grep -v "sorry: ifnone" "$image.log" | head -20; fail "compile failed"; }
}

# Run a compiled bench and pass its verdict on
run_bench() {
    local image=$1
    local log=$2
    shift 2
    local start=$SECONDS
    stdbuf -oL vvp -n "$image" "$@" 2>&1 | tee "$log"
    echo "sim: $(basename "$log" .log) took $((SECONDS - start)) s"
    grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"
}
