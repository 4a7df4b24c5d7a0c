set tie_net [spare_net spare_sw05_tielo0_net]
foreach iterm [[spare_net spare_sw05_tielo1_net] getITerms] {
    if {[$iterm isInputSignal]} {
        reconnect $iterm $tie_net
        break
    }
}
