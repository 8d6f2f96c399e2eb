ECO scripts
===========

Release 1.1's top was a functional ECO of release 1.0's routed top. The
scripts and RTL of that ECO are kept in ``release_1.1/`` under the paths
that they had in the tree, and run only at commit 5e7910c (release 1.1),
where ``mk/eco.mk`` is part of the build. From release 1.2 on, the top is
implemented from its RTL, so no later layout needs them, and neither the
build nor CI reads this folder.
