#!/bin/bash
# Key clear simulation of the stitched netlist

source "$(dirname "$0")/netlist_sim.sh"

# Key material, as the specification lists it: the context input register,
# the AES key, round key, S-box and state registers, H, the GHASH operand and
# accumulator, the nonce, the tag mask, the ciphertext and the tag
key_pattern='^u_context\.(slot_q|key_q|key256_q|iv_q|hkey_q|tcp_seq_q|rec_seq_q)(\[[0-9]+\])?_reg$'
key_pattern+='|^u_alert\.(nonce_q|hash_key_q|mask_q|cipher_q|tag_q)\[[0-9]+\]_reg$'
key_pattern+='|^u_alert\.aes\.state_q\[[0-9]+\]_reg$'
key_pattern+='|^u_alert\.aes\.(key_schedule\.)?g_sbox\[[0-9]+\]\.sbox\.[a-z_]+(\[[0-9]+\])?_reg$'
key_pattern+='|^u_alert\.aes\.key_schedule\.(low_q|high_q)\[[0-9]+\]_reg$'
key_pattern+='|^u_alert\.ghash\.(operand_q|accumulator_q)\[[0-9]+\]_reg$'

echo "sim: key clear on $NETLIST with $CHAINS"
require_tools
require_files "$NETLIST" "$CHAINS"
build_netlist "$NETLIST" "$SIM_DIR/netlist.v"

# List every key flop of the netlist with its place on the chains
awk -v pattern="$key_pattern" '
    FNR == NR {
        if ($1 == "chain") {
            chain = $2
            position = 0
        } else if ($1 == "cell") {
            name = $2
            gsub(/\\/, "", name)
            where[name] = chain " " position
            position++
        } else if ($1 == "length") {
            length_of[chain] = $2
        }
        next
    }
    $1 ~ /^(SDFH|DFFH)/ {
        name = $2
        sub(/^\\/, "", name)
        if (name ~ pattern) {
            flops[count++] = name
        }
    }
    END {
        printf "localparam int KEY_FLOPS = %d;\n", count
        printf "logic [KEY_FLOPS-1:0] key_qn;\n"
        printf "int key_chain [KEY_FLOPS];\n"
        printf "int key_position [KEY_FLOPS];\n"
        printf "string key_name [KEY_FLOPS];\n"
        printf "int chain_length [16];\n"
        for (i = 0; i < count; i++) {
            printf "assign key_qn[%d] = dut.u_netlist.\\%s .QN;\n", i, flops[i]
        }
        printf "initial begin\n"
        for (c = 0; c < 16; c++) {
            printf "  chain_length[%d] = %d;\n", c, length_of[c] + 0
        }
        for (i = 0; i < count; i++) {
            split((flops[i] in where) ? where[flops[i]] : "-1 -1", place, " ")
            printf "  key_chain[%d] = %d;\n", i, place[1]
            printf "  key_position[%d] = %d;\n", i, place[2]
            printf "  key_name[%d] = \"%s\";\n", i, flops[i]
        }
        printf "end\n"
    }
' "$CHAINS" "$SIM_DIR/netlist.v" > "$SIM_DIR/key_flops.svh"
key_count=$(grep -c '^assign key_qn' "$SIM_DIR/key_flops.svh")
echo "sim: $key_count key flops found in the netlist"
[ "$key_count" -gt 1000 ] || fail "only $key_count key flops found, the names do not match the netlist"

compile_netlist_bench tests/netlist/key_clear_tb.sv "$SIM_DIR/key_clear.vvp"
run_bench "$SIM_DIR/key_clear.vvp" "$SIM_DIR/key_clear.log" || fail "key clear failed"
echo "PASS"
