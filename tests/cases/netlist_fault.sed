# The inverter or buffer that drives uop_ready is swapped for the other kind. The output is
# then wrong in every state, and the check must find it within its budget.
$!N
/\n    \.Y(uop_ready));$/{
    /^ INV/{
        s/^ INVx[0-9]*_/ BUFx2_/
        b print
    }
    s/^ BUFx[0-9]*f\{0,1\}_/ INVx2_/
}
:print
P
D
