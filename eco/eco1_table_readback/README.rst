Table read-back ECO of release 1.2
==================================

These are the patches, layout script, make include, helper scripts and
sign-off configuration of release 1.2's ECO, which added the table
read-back to the routed 1.1 top. Release 1.3 folded the read-back into the
RTL and laid the top out again, so no build or CI step reads them here.

They run at commit ``3be2817``, where they stand at these paths:

============================== =============================================
file here                      path at ``3be2817``
============================== =============================================
``rtl.patch``, ``bench.patch`` ``eco/eco1_table_readback/``
``layout.tcl``                 ``eco/eco1_table_readback/``
``eco1.mk``                    ``mk/eco1.mk``
``eco_cones.py``               ``scripts/eco_cones.py``
``eco_source.sh``              ``scripts/eco_source.sh``
``nbf_array_eco1.toml``        ``signoff/nbf_array_eco1.toml``
``nbf_array_eco1.frozen.toml`` ``signoff/nbf_array_eco1.frozen.toml``
``nbf_array_eco1.json``        ``designs/nbf_array_eco1.json``
============================== =============================================

At that commit, ``make nbf_array_eco1-layout`` builds the ECO top and
``signoff run signoff/nbf_array_eco1.toml`` signs it off. Each file here
is that commit's file to the byte.
