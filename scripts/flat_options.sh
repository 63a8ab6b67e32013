# Options and environment of the flat checks

# Parse the options that the flat checks share. The sourcing script sets flat_tag (its message prefix),
# flat_options (the valued options it takes) and a usage function, and defaults for the variables,
# which are named after the options (--top-netlist sets top_netlist).
parse_flat_options() {
    while [ $# -gt 0 ]; do
        case "$1" in
            --estimate) estimate=1; shift ;;
            --selftest) selftest=1; shift ;;
            --*)
                if [[ " $flat_options " != *" $1 "* ]] || [ $# -lt 2 ]; then
                    usage
                    echo "$flat_tag FAIL: unknown option or missing value: $1"
                    exit 1
                fi
                local name=${1#--}
                printf -v "${name//-/_}" '%s' "$2"
                case "$1" in
                    --top-spef|--link-spef) spef_given=1 ;;
                esac
                shift 2
                ;;
            *)
                usage
                echo "$flat_tag FAIL: unknown argument $1"
                exit 1
                ;;
        esac
    done
}

# Fail unless every tool is on the path and the kit's variables are set
require_flat_tools() {
    local tool name
    for tool in "$@"; do
        if ! command -v "$tool" > /dev/null; then
            echo "$flat_tag FAIL: no $tool on PATH"
            exit 1
        fi
    done
    for name in FLOW_HOME PDK_ROOT; do
        if [ -z "${!name}" ]; then
            echo "$flat_tag FAIL: $name is not set"
            exit 1
        fi
    done
}
